from pathlib import Path

import numpy as np

from . import beam, ddc
from .numerics import to_hex

ELEMENTS = 96
BUS_SLOTS = 48


# DDC VECTORS

def ddc_stimulus(sector, samples, seed):
    """Element samples x[e, n] that cover the DDC's corners: in-band tones below
    and above the clip level, other sectors' bands, full-scale square waves,
    full-range white noise, a constant at the negative limit and impulses."""
    rng = np.random.default_rng(seed)
    n = np.arange(samples)
    x = rng.normal(0, 2.0, (ELEMENTS, samples))
    center = ddc.sector_center(sector)
    for e in range(ELEMENTS):
        kind = e % 8
        offset = rng.uniform(-9e3, 9e3)
        phase = rng.uniform(0, 2 * np.pi)
        if kind == 0:
            x[e] += rng.uniform(100, 3000) * np.cos(2 * np.pi * (center + offset) * n / ddc.SAMPLE_RATE + phase)
        elif kind == 1:
            x[e] += 16000 * np.cos(2 * np.pi * (center + offset) * n / ddc.SAMPLE_RATE + phase)
        elif kind == 2:
            other = ddc.sector_center(rng.choice([s for s in range(4) if s != sector]))
            x[e] += 30000 * np.cos(2 * np.pi * (other + offset) * n / ddc.SAMPLE_RATE + phase)
        elif kind == 3:
            period = int(rng.integers(2, 12))
            x[e] = np.where((n // period) % 2 == 0, 32767, -32768)
        elif kind == 4:
            x[e] = rng.integers(-32768, 32768, samples)
        elif kind == 5:
            x[e] = -32768
        elif kind == 6:
            x[e, rng.integers(0, samples, max(1, samples // 500))] = rng.choice([-32768, 32767])
    return np.clip(np.round(x), -32768, 32767).astype(np.int64)


def write_ddc_vectors(sector, samples, seed, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    x = ddc_stimulus(sector, samples, seed)
    result = ddc.ddc(x, sector, 0)
    coefficients, shift = ddc.load_coefficients()

    with open(out / "bus.hex", "w") as handle:
        for n in range(samples):
            low = to_hex(x[:BUS_SLOTS, n], 16)
            high = to_hex(x[BUS_SLOTS:, n], 16)
            handle.write("".join("%s %s\n" % pair for pair in zip(low, high)))

    outputs = result.y_i.shape[1]
    with open(out / "ddc_out.hex", "w") as handle:
        for m in range(outputs):
            values_i = to_hex(result.y_i[:, m], 18)
            values_q = to_hex(result.y_q[:, m], 18)
            handle.write("".join("%s %s\n" % pair for pair in zip(values_i, values_q)))

    (out / "params.txt").write_text(
        "sector %d\nsamples %d\nseed %d\nfirst_output %d\noutputs %d\nsaturations %d\n"
        "fir_taps %d\nfir_shift %d\n" % (sector, samples, seed, result.m0, outputs,
                                         result.saturations, len(coefficients), shift))
    print("wrote %s: %d samples, %d outputs, %d saturations" % (out, samples, outputs,
                                                                 result.saturations))


# RING AND BEAMFORMER VECTORS

def beam_stimulus(sector, ranges, seed):
    rng = np.random.default_rng(seed)
    base_lag, t_int, t_lead, m_s = 52, 20, 24, 0
    outputs = m_s + t_lead + base_lag + ranges
    y_i = rng.integers(-(1 << 17), 1 << 17, (ELEMENTS, outputs))
    y_q = rng.integers(-(1 << 17), 1 << 17, (ELEMENTS, outputs))
    y_i[:8] = np.where(rng.random((8, outputs)) < 0.5, -(1 << 17), (1 << 17) - 1)
    y_q[:8] = np.where(rng.random((8, outputs)) < 0.5, -(1 << 17), (1 << 17) - 1)

    slopes = [beam.slope_for_angle(a) for a in np.linspace(-75, 75, 56)]
    slopes += [1 << 28, -(1 << 28), (1 << 31) - 1, -(1 << 31), 3 << 26, -(5 << 25), 12345, 0]
    rates = list(rng.integers(-(1 << 24), 1 << 24, 56)) + [0, 0, (1 << 31) - 1, -(1 << 31),
                                                           -(1 << 27), 1 << 27, 0, 0]
    return y_i, y_q, slopes, rates, base_lag, t_int, t_lead, m_s


def write_beam_vectors(sector, ranges, seed, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    y_i, y_q, slopes, rates, base_lag, t_int, t_lead, m_s = beam_stimulus(sector, ranges, seed)
    formed = beam.beamform(y_i, y_q, 0, sector, slopes, rates, base_lag, t_int, t_lead, m_s, ranges)
    shift = 24
    beam16_i, saturations_i = beam.requantize(formed.beam_i, shift)
    beam16_q, saturations_q = beam.requantize(formed.beam_q, shift)

    with open(out / "ring.hex", "w") as handle:
        for m in range(y_i.shape[1]):
            handle.write("".join("%s %s\n" % pair for pair in zip(to_hex(y_i[:, m], 18),
                                                                 to_hex(y_q[:, m], 18))))
    (out / "steering.txt").write_text("".join("%d %d\n" % (int(s), int(r))
                                              for s, r in zip(slopes, rates)))
    with open(out / "beams.hex", "w") as handle:
        for r in range(ranges):
            columns = zip(to_hex(formed.beam_i[r], 43), to_hex(formed.beam_q[r], 43),
                          to_hex(beam16_i[r], 16), to_hex(beam16_q[r], 16))
            handle.write("".join("%s %s %s %s\n" % row for row in columns))
    (out / "params.txt").write_text(
        "sector %d\nranges %d\nseed %d\nbase_lag %d\nt_int %d\ntx_lead %d\nsync_output %d\n"
        "shift %d\nring_outputs %d\nlag_clamps %d\nrequant_saturations %d\n" % (
            sector, ranges, seed, base_lag, t_int, t_lead, m_s, shift, y_i.shape[1],
            formed.clamps, saturations_i + saturations_q))
    print("wrote %s: %d ranges, %d clamps, %d requantizer saturations" % (
        out, ranges, formed.clamps, saturations_i + saturations_q))
