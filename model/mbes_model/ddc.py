import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from .numerics import rnd, round_away, saturate, wrap, wrapped_cumsum

SAMPLE_RATE = 1.2e6
LO_LENGTH = 80
CIC_DECIMATION = 10
FIR_DECIMATION = 4
OUTPUT_DECIMATION = CIC_DECIMATION * FIR_DECIMATION
SECTOR_K = (17, 19, 21, 23)
CIC_BITS = 29
CIC_DROP = 8
FIR_INPUT_BITS = 21
OUTPUT_BITS = 18
COEFFICIENT_FILE = Path(__file__).with_name("fir_coefficients.json")


def sector_center(sector):
    return SECTOR_K[sector] * SAMPLE_RATE / LO_LENGTH


def lo_tables(sector):
    index = np.arange(LO_LENGTH)
    angle = 2 * np.pi * SECTOR_K[sector] * index / LO_LENGTH
    return round_away(131071 * np.cos(angle)), round_away(131071 * np.sin(angle))


def cic_response():
    """The 28 taps of the third-order, R = 10 CIC at the input rate."""
    box = np.ones(CIC_DECIMATION, dtype=np.int64)
    return np.convolve(np.convolve(box, box), box)


def load_coefficients(path=COEFFICIENT_FILE):
    data = json.loads(Path(path).read_text())
    return np.array(data["coefficients"], dtype=np.int64), int(data["shift"])


# CHAIN STAGES

def mix(samples, sector, n0):
    """Returns mix_i and mix_q for samples x[..., n] with n starting at n0."""
    samples = np.asarray(samples, dtype=np.int64)
    lo_cos, lo_sin = lo_tables(sector)
    index = (n0 + np.arange(samples.shape[-1])) % LO_LENGTH
    return rnd(samples * lo_cos[index], 14), rnd(-(samples * lo_sin[index]), 14)


def cic(mixed, n0):
    """Returns (c, j0): the CIC outputs and the index j of the first one.

    State is zero at n0, which is the same as a reset followed by zero input.
    """
    int1 = wrapped_cumsum(mixed, CIC_BITS)
    int2 = wrapped_cumsum(int1, CIC_BITS)
    int3 = wrapped_cumsum(int2, CIC_BITS)

    offset = (CIC_DECIMATION - 1 - n0) % CIC_DECIMATION
    value = int3[..., offset::CIC_DECIMATION]
    j0 = (n0 + offset - (CIC_DECIMATION - 1)) // CIC_DECIMATION

    comb = value
    for _ in range(3):
        previous = np.concatenate([np.zeros_like(comb[..., :1]), comb[..., :-1]], axis=-1)
        comb = wrap(comb - previous, CIC_BITS)
    return comb, j0


def fir_input(cic_out):
    return saturate(rnd(cic_out, CIC_DROP), FIR_INPUT_BITS)


def fir_sums(fir_in, j0, coefficients):
    """Returns (sums, m0): the full-precision FIR sums for every m whose newest
    input f[4m + 3] exists, with f zero before j0."""
    taps = len(coefficients)
    count = fir_in.shape[-1]
    m0 = -((3 - j0) // FIR_DECIMATION)
    m_last = (j0 + count - 1 - 3) // FIR_DECIMATION
    outputs = max(0, m_last - m0 + 1)
    padded = np.concatenate([np.zeros(fir_in.shape[:-1] + (taps,), dtype=np.int64), fir_in], axis=-1)
    newest = 4 * (m0 + np.arange(outputs)) + 3 - j0 + taps
    sums = np.zeros(fir_in.shape[:-1] + (outputs,), dtype=np.int64)
    for tap, weight in enumerate(coefficients):
        sums += int(weight) * padded[..., newest - tap]
    return sums, m0


def fir_output(sums, shift):
    return saturate(rnd(sums, shift), OUTPUT_BITS)


@dataclass
class DdcResult:
    y_i: np.ndarray  # y[e, m - m0]
    y_q: np.ndarray
    m0: int
    saturations: int  # I and Q words counted separately
    saturated: np.ndarray  # y[e, m - m0] has I or Q saturated


def ddc(samples, sector, n0=0, coefficients=None, shift=None):
    """Runs the sector DDC on element samples x[e, n], n = n0, n0 + 1, ...

    y[:, i] is output m = m0 + i, which uses samples up to n = 40m + 39.
    """
    if coefficients is None:
        coefficients, shift = load_coefficients()
    samples = np.atleast_2d(np.asarray(samples, dtype=np.int64))
    outputs = []
    saturations = 0
    saturated = None
    for component in mix(samples, sector, n0):
        cic_out, j0 = cic(component, n0)
        fir_in, _ = fir_input(cic_out)
        sums, m0 = fir_sums(fir_in, j0, coefficients)
        y, count = fir_output(sums, shift)
        outputs.append(y)
        saturations += count
        clipped = rnd(sums, shift) != y
        saturated = clipped if saturated is None else saturated | clipped
    return DdcResult(outputs[0], outputs[1], m0, saturations, saturated)
