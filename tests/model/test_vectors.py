import numpy as np

from mbes_model import beam, ddc, vectors
from mbes_model.numerics import from_hex


def read_pairs(path, bits):
    rows = [line.split() for line in path.read_text().splitlines()]
    return np.array([[from_hex(a, bits), from_hex(b, bits)] for a, b in rows])


def test_ddc_vectors_read_back(tmp_path):
    vectors.write_ddc_vectors(2, 800, 4, tmp_path)
    bus = read_pairs(tmp_path / "bus.hex", 16)
    assert bus.shape == (800 * 48, 2)
    x = np.concatenate([bus[:, 0].reshape(800, 48).T, bus[:, 1].reshape(800, 48).T])
    assert np.array_equal(x, vectors.ddc_stimulus(2, 800, 4))
    out = read_pairs(tmp_path / "ddc_out.hex", 18)
    result = ddc.ddc(x, 2, 0)
    assert np.array_equal(out[:, 0].reshape(-1, 96).T, result.y_i)
    assert np.array_equal(out[:, 1].reshape(-1, 96).T, result.y_q)
    assert result.saturations > 0


def test_beam_vectors_read_back(tmp_path):
    vectors.write_beam_vectors(1, 8, 5, tmp_path)
    rows = [line.split() for line in (tmp_path / "beams.hex").read_text().splitlines()]
    assert len(rows) == 8 * 64
    beam_i = np.array([from_hex(row[0], 43) for row in rows]).reshape(8, 64)
    beam16_i = np.array([from_hex(row[2], 16) for row in rows]).reshape(8, 64)
    params = dict(line.split() for line in (tmp_path / "params.txt").read_text().splitlines())
    assert np.array_equal(beam16_i, beam.requantize(beam_i, int(params["shift"]))[0])
    assert int(params["lag_clamps"]) > 0
    ring = read_pairs(tmp_path / "ring.hex", 18)
    assert ring.shape[0] == 96 * int(params["ring_outputs"])
