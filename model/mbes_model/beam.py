from dataclasses import dataclass

import numpy as np

from .ddc import SECTOR_K
from .numerics import rhe, round_away, saturate, wrap

ELEMENTS = 96
REFERENCE_ELEMENT = 48
BEAMS = 64
RING_SLOTS = 64
MAX_LAG = 62
PHASE_STEPS = 4096
TICKS_PER_OUTPUT = 3200
SUM_BITS = 43
BEAM_BITS = 16


def weight_tables():
    """C[p] and S[p] for p = 0 .. 4095."""
    angle = 2 * np.pi * np.arange(PHASE_STEPS) / PHASE_STEPS
    return round_away(131071 * np.cos(angle)), round_away(131071 * np.sin(angle))


def transmit_offset(ticks):
    """Returns (t_int, remainder in ticks) for a transmit offset in clk_dsp ticks."""
    whole = (int(ticks) + TICKS_PER_OUTPUT // 2) // TICKS_PER_OUTPUT
    return whole, int(ticks) - TICKS_PER_OUTPUT * whole


# STEERING

def steering_steps(slopes, rates, ranges, first_range=0):
    """step[r, b] in units of 2^-24 output samples per element, from range first_range."""
    slopes = np.asarray(slopes, dtype=np.int64)
    rates = np.asarray(rates, dtype=np.int64)
    accumulator = np.empty((ranges, len(slopes)), dtype=np.int64)
    value = wrap((slopes << np.int64(12)) + np.int64(first_range) * rates, 48)
    for r in range(ranges):
        accumulator[r] = value
        value = wrap(value + rates, 48)
    return accumulator >> np.int64(16)


def element_delays(steps):
    """tau[..., e], held in 36 bits as the lane accumulators do."""
    offsets = np.arange(ELEMENTS, dtype=np.int64) - REFERENCE_ELEMENT
    return wrap(np.asarray(steps, dtype=np.int64)[..., None] * offsets, 36)


def delay_and_phase(tau, sector):
    """Integer delay d and phase index p from tau."""
    whole = (tau + (np.int64(1) << np.int64(23))) >> np.int64(24)
    phase = ((tau * SECTOR_K[sector] + (np.int64(1) << np.int64(12))) >> np.int64(13)) & (PHASE_STEPS - 1)
    return whole, phase


# BEAMFORMER

@dataclass
class BeamResult:
    beam_i: np.ndarray  # [range, beam], 43-bit sums
    beam_q: np.ndarray
    lags: np.ndarray  # [range, beam, element] after the clamp
    clamps: int


def beamform(y_i, y_q, m0, sector, slopes, rates, base_lag, t_int, t_lead, m_s, window, first_range=0):
    """Forms range samples first_range .. first_range + window - 1 of one sector and ping.

    y_i and y_q are DDC outputs y[e, m - m0]. Range sample r is formed in
    output period k = m_s + t_lead + base_lag + r + 2 and reads
    y[k - 2 - lag] for every element.
    """
    steps = steering_steps(slopes, rates, window, first_range)
    tau = element_delays(steps)
    whole, phase = delay_and_phase(tau, sector)
    lag = base_lag - t_int + whole
    clamped = np.clip(lag, 0, MAX_LAG)
    clamps = int(np.count_nonzero(clamped != lag))

    period = m_s + t_lead + base_lag + first_range + np.arange(window) + 2
    index = period[:, None, None] - 2 - clamped - m0
    if index.min() < 0 or index.max() >= y_i.shape[1]:
        raise ValueError("beam reads DDC outputs %d to %d, but only %d to %d exist"
                         % (index.min() + m0, index.max() + m0, m0, m0 + y_i.shape[1] - 1))
    element = np.arange(ELEMENTS)[None, None, :]
    ring_i = y_i[element, index]
    ring_q = y_q[element, index]

    cosine, sine = weight_tables()
    c = cosine[phase]
    s = sine[phase]
    beam_i = np.sum(ring_i * c + ring_q * s, axis=2)
    beam_q = np.sum(ring_q * c - ring_i * s, axis=2)
    return BeamResult(beam_i, beam_q, clamped, clamps)


def requantize(values, shift):
    """Returns sat16(rhe(values, shift)) and the saturation count."""
    return saturate(rhe(values, shift), BEAM_BITS)


# ARRAY GEOMETRY
# Uniform line array at half-wave spacing for the highest sector center.

HIGHEST_CENTER = 345e3
OUTPUT_RATE = 30e3


def element_delay(degrees):
    """Arrival lead per element, in output samples, for a plane wave from degrees."""
    return np.sin(np.radians(degrees)) / (2 * HIGHEST_CENTER) * OUTPUT_RATE


def slope_for_angle(degrees):
    """Steering slope register value (2^-28 output samples per element)."""
    return int(np.round(element_delay(degrees) * 2 ** 28))
