import math

import numpy as np

from mbes_model import beam
from mbes_model.numerics import wrap_int


def literal_beams(y_i, y_q, sector, slope, rate, base_lag, t_int, t_lead, m_s, window):
    """Per-element transcription of the steering and beamformer in Python integers."""
    k = beam.SECTOR_K[sector]
    cosine = [int(math.copysign(math.floor(abs(131071 * math.cos(2 * math.pi * p / 4096)) + 0.5),
                                math.cos(2 * math.pi * p / 4096))) for p in range(4096)]
    sine = [int(math.copysign(math.floor(abs(131071 * math.sin(2 * math.pi * p / 4096)) + 0.5),
                              math.sin(2 * math.pi * p / 4096))) for p in range(4096)]
    acc = slope * 4096
    results = []
    clamps = 0
    for r in range(window):
        step = acc >> 16
        period = m_s + t_lead + base_lag + r + 2
        re = im = 0
        lane_tau = [wrap_int(-48 * step, 36), 0]
        for lane in range(2):
            tau = lane_tau[lane]
            for element in range(48 * lane, 48 * lane + 48):
                d = (tau + (1 << 23)) >> 24
                p = ((tau * k + (1 << 12)) >> 13) % 4096
                lag = base_lag - t_int + d
                if not 0 <= lag <= 62:
                    clamps += 1
                    lag = min(62, max(0, lag))
                m = period - 2 - lag
                yi, yq = int(y_i[element, m]), int(y_q[element, m])
                re += yi * cosine[p] + yq * sine[p]
                im += yq * cosine[p] - yi * sine[p]
                tau = wrap_int(tau + step, 36)
        results.append((re, im))
        acc = wrap_int(acc + rate, 48)
    return results, clamps


def test_beamformer_matches_literal():
    rng = np.random.default_rng(9)
    window, base_lag, t_int, t_lead, m_s = 6, 40, 7, 24, 3
    outputs = m_s + t_lead + base_lag + window + 2
    y_i = rng.integers(-(1 << 17), 1 << 17, (96, outputs))
    y_q = rng.integers(-(1 << 17), 1 << 17, (96, outputs))
    slopes = [beam.slope_for_angle(-70), beam.slope_for_angle(33), 1 << 28, -(1 << 31),
              (1 << 31) - 1, 0, 1 << 22, -12345]
    rates = [0, 1 << 30, -(1 << 31), 12345, -(1 << 31), (1 << 31) - 1, 1 << 24, 7]
    for sector in (0, 3):
        formed = beam.beamform(y_i, y_q, 0, sector, slopes, rates, base_lag, t_int, t_lead, m_s, window)
        total_clamps = 0
        for index, (slope, rate) in enumerate(zip(slopes, rates)):
            expected, clamps = literal_beams(y_i, y_q, sector, slope, rate, base_lag, t_int,
                                             t_lead, m_s, window)
            total_clamps += clamps
            for r, (re, im) in enumerate(expected):
                assert (formed.beam_i[r, index], formed.beam_q[r, index]) == (re, im)
        assert formed.clamps == total_clamps > 0


def test_sums_fit_43_bits():
    y = np.full((96, 100), -(1 << 17))
    formed = beam.beamform(y, y, 0, 1, [0], [0], 10, 0, 0, 0, 4)
    assert abs(int(formed.beam_i[0, 0])) < (1 << 42)


def test_weight_table_quarter_wave_symmetry():
    cosine, sine = beam.weight_tables()
    p = np.arange(4096)
    assert np.array_equal(cosine[(p + 1024) % 4096], -sine)
    assert np.array_equal(sine[(p + 1024) % 4096], cosine)
    assert cosine[0] == 131071 and sine[1024] == 131071


def test_transmit_offset():
    assert beam.transmit_offset(0) == (0, 0)
    assert beam.transmit_offset(1599) == (0, 1599)
    assert beam.transmit_offset(1600) == (1, -1600)
    assert beam.transmit_offset(144000) == (45, 0)


def test_requantizer_ties_and_saturation():
    values = np.array([3 << 19, 5 << 19, -(3 << 19), (1 << 42) - 1, -(1 << 42)])
    out, count = beam.requantize(values, 20)
    assert list(out) == [2, 2, -2, 32767, -32768]
    assert count == 2
