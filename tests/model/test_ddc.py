import numpy as np
import pytest

from mbes_model import ddc
from mbes_model.numerics import wrap_int


def literal_ddc(samples, sector, n0, coefficients, shift):
    """Per-sample transcription of the DDC chain in Python integers."""
    lo_cos, lo_sin = ddc.lo_tables(sector)
    state = {name: [0, 0] for name in ("int1", "int2", "int3", "v", "comb1", "comb2")}
    fir_in = {}
    outputs = {}
    for offset, x in enumerate(samples):
        n = n0 + offset
        i = n % 80
        mixed = [(x * int(lo_cos[i]) + (1 << 13)) >> 14, (-(x * int(lo_sin[i])) + (1 << 13)) >> 14]
        for part in range(2):
            state["int1"][part] = wrap_int(state["int1"][part] + mixed[part], 29)
            state["int2"][part] = wrap_int(state["int2"][part] + state["int1"][part], 29)
            state["int3"][part] = wrap_int(state["int3"][part] + state["int2"][part], 29)
        if n % 10 == 9:
            j = (n - 9) // 10
            values = []
            for part in range(2):
                v = state["int3"][part]
                comb1 = wrap_int(v - state["v"][part], 29)
                comb2 = wrap_int(comb1 - state["comb1"][part], 29)
                comb3 = wrap_int(comb2 - state["comb2"][part], 29)
                state["v"][part], state["comb1"][part], state["comb2"][part] = v, comb1, comb2
                f = (comb3 + 128) >> 8
                values.append(max(-(1 << 20), min((1 << 20) - 1, f)))
            fir_in[j] = values
            if j % 4 == 3:
                m = (j - 3) // 4
                result = []
                for part in range(2):
                    total = sum(int(coefficients[t]) * fir_in.get(4 * m + 3 - t, [0, 0])[part]
                                for t in range(len(coefficients)))
                    y = (total + (1 << (shift - 1))) >> shift
                    result.append(max(-(1 << 17), min((1 << 17) - 1, y)))
                outputs[m] = result
    return outputs


@pytest.mark.parametrize("sector, n0", [(0, 0), (1, 13), (2, 37), (3, 1001)])
def test_ddc_matches_literal_chain(sector, n0):
    rng = np.random.default_rng(sector)
    length = 1600
    n = np.arange(length)
    tone = 30000 * np.cos(2 * np.pi * ddc.sector_center(sector) * n / ddc.SAMPLE_RATE)
    samples = np.clip(np.round(tone + rng.normal(0, 2000, length)), -32768, 32767).astype(np.int64)
    samples[100:140] = 32767
    samples[140:180] = -32768
    coefficients, shift = ddc.load_coefficients()
    result = ddc.ddc(samples[None, :], sector, n0)
    expected = literal_ddc([int(v) for v in samples], sector, n0, coefficients, shift)
    assert result.saturations > 0
    assert sorted(expected) == list(range(result.m0, result.m0 + result.y_i.shape[1]))
    for m, (y_i, y_q) in expected.items():
        assert (result.y_i[0, m - result.m0], result.y_q[0, m - result.m0]) == (y_i, y_q)


def test_cic_matches_convolution():
    rng = np.random.default_rng(5)
    mixed = rng.integers(-(1 << 18), 1 << 18, size=(3, 5000))
    n0 = 4
    c, j0 = ddc.cic(mixed, n0)
    response = ddc.cic_response()
    assert len(response) == 28 and response.sum() == 1000
    assert int(np.sum(response ** 2)) == 55252
    full = np.array([np.convolve(row, response) for row in mixed])
    positions = 10 * (j0 + np.arange(c.shape[1])) + 9 - n0
    assert np.array_equal(c, full[:, positions])


def test_lo_tables():
    for sector in range(4):
        lo_cos, lo_sin = ddc.lo_tables(sector)
        assert lo_cos[0] == 131071 and lo_sin[0] == 0
        assert np.max(np.abs(lo_cos)) <= 131071 and np.max(np.abs(lo_sin)) <= 131071
        assert np.array_equal(lo_cos[1:], lo_cos[1:][::-1])
        assert np.array_equal(lo_sin[1:], -lo_sin[1:][::-1])


def test_fir_coefficients():
    coefficients, shift = ddc.load_coefficients()
    assert len(coefficients) <= 64
    assert np.array_equal(coefficients, coefficients[::-1])
    assert np.all(coefficients <= 131071) and np.all(coefficients >= -131072)
    assert 1 <= shift <= 40


def test_output_indexing():
    """A sample at n = 40m + 39 reaches y[m] and not y[m - 1]."""
    coefficients, shift = ddc.load_coefficients()
    samples = np.zeros((1, 400), dtype=np.int64)
    samples[0, 40 * 5 + 39] = 30000
    result = ddc.ddc(samples, 0, 0)
    assert result.m0 == 0
    assert result.y_i[0, 4] == 0 and result.y_q[0, 4] == 0
    assert result.y_i[0, 5] != 0 or result.y_q[0, 5] != 0
