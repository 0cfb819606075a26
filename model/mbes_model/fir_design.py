import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np
from scipy.optimize import linprog

from .ddc import CIC_DECIMATION, COEFFICIENT_FILE, SAMPLE_RATE, SECTOR_K
from .response import (passband_gain_db, predicted_noise, rejection, cic_gain,
                       BAND_HALF_WIDTH)

FIR_RATE = SAMPLE_RATE / CIC_DECIMATION
STOPBAND_EDGE = 20e3
MAX_TAPS = 64
COEFFICIENT_BITS = 18
REJECTION_TARGET = 72.0
RIPPLE_TARGET = 0.08
DESIGN_RIPPLE = 0.0075  # linear, about 0.065 dB, which leaves room for quantization
NOISE_TARGET = 10.0
VERILOG_FILE = Path("rtl/ddc/fir_coefficients.vh")
COMMAND = "python3 -m mbes_model fir-design"


@dataclass
class Design:
    taps: int
    coefficients: np.ndarray
    shift: int
    design_stopband_db: float
    rejection_db: float
    worst_pair: tuple
    worst_frequency: float
    ripple_db: tuple
    noise: float


def symmetric_basis(taps, frequency):
    half = (taps + 1) // 2
    index = np.arange(half)
    omega = 2 * np.pi * np.asarray(frequency)[:, None] / FIR_RATE
    basis = np.cos(omega * (index - (taps - 1) / 2))
    weight = np.where(index == taps - 1 - index, 1.0, 2.0)
    return basis * weight


def expand(half, taps):
    return np.concatenate([half, half[:taps // 2][::-1]])


def minimax_design(taps, ripple=DESIGN_RIPPLE):
    """Minimizes the stopband peak of the FIR times the CIC droop by linear
    programming, with the passband held within ripple of unity and the
    center at exactly unity. Returns (float taps with unit DC gain, stopband dB)."""
    passband = np.linspace(0, BAND_HALF_WIDTH, 201)
    transition = np.linspace(BAND_HALF_WIDTH, STOPBAND_EDGE, 101)
    stopband = np.linspace(STOPBAND_EDGE, FIR_RATE / 2, 801)

    a_pass = symmetric_basis(taps, passband) * cic_gain(passband)[:, None]
    a_transition = symmetric_basis(taps, transition) * cic_gain(transition)[:, None]
    a_stop = symmetric_basis(taps, stopband) * cic_gain(stopband)[:, None]
    half = a_pass.shape[1]

    def with_delta(matrix, delta_column):
        return np.hstack([matrix, np.full((matrix.shape[0], 1), delta_column)])

    upper = np.vstack([
        with_delta(a_pass, 0.0), with_delta(-a_pass, 0.0),
        with_delta(a_transition, 0.0),
        with_delta(a_stop, -1.0), with_delta(-a_stop, -1.0)])
    bound = np.concatenate([
        np.full(len(passband), 1 + ripple), np.full(len(passband), ripple - 1),
        np.full(len(transition), 1 + ripple),
        np.zeros(2 * len(stopband))])
    equality = with_delta(a_pass[:1], 0.0)
    cost = np.zeros(half + 1)
    cost[-1] = 1.0
    result = linprog(cost, A_ub=upper, b_ub=bound, A_eq=equality, b_eq=[1.0],
                     bounds=[(None, None)] * half + [(0, None)], method="highs")
    if not result.success:
        raise RuntimeError("FIR design failed for %d taps: %s" % (taps, result.message))
    float_taps = expand(result.x[:half], taps)
    return float_taps / float_taps.sum(), 20 * np.log10(result.x[-1])


def quantize(float_taps, noise_target=NOISE_TARGET):
    """Scales to the DC gain that puts the DDC output noise at noise_target and
    picks the largest shift for which every coefficient fits 18 bits."""
    limit = (1 << (COEFFICIENT_BITS - 1)) - 1
    unit = predicted_noise(float_taps, 0)["DDC output"]
    gain = noise_target / unit
    shift = int(np.floor(np.log2(limit / (gain * np.max(np.abs(float_taps))))))
    coefficients = np.round(float_taps * gain * 2.0 ** shift).astype(np.int64)
    return coefficients, shift


def evaluate(coefficients, shift, points=801):
    worst = (np.inf, None, None)
    for victim in range(len(SECTOR_K)):
        for source in range(len(SECTOR_K)):
            if source == victim:
                continue
            tone, frequency, _ = rejection(coefficients, shift, victim, source, points)
            if tone < worst[0]:
                worst = (tone, (victim, source), frequency)
    offsets = np.linspace(-BAND_HALF_WIDTH, BAND_HALF_WIDTH, 401)
    gains = np.concatenate([passband_gain_db(coefficients, shift, sector, offsets)
                            for sector in range(len(SECTOR_K))])
    noise = predicted_noise(coefficients, shift)["DDC output"]
    return worst, (float(gains.max()), float(gains.min())), float(noise)


def design(first=32, last=MAX_TAPS, verbose=True):
    """Smallest tap count whose quantized chain meets both targets."""
    for taps in range(first, last + 1):
        float_taps, stopband = minimax_design(taps)
        if stopband > -(REJECTION_TARGET - 2):
            if verbose:
                print("%2d taps: design stopband %.1f dB" % (taps, stopband))
            continue
        coefficients, shift = quantize(float_taps)
        worst, ripple, noise = evaluate(coefficients, shift, points=201)
        if verbose:
            print("%2d taps: design stopband %.1f dB, rejection %.2f dB, ripple %+.4f/%+.4f dB"
                  % (taps, stopband, worst[0], ripple[0], ripple[1]))
        if worst[0] >= REJECTION_TARGET and max(ripple[0], -ripple[1]) <= RIPPLE_TARGET:
            worst, ripple, noise = evaluate(coefficients, shift)
            if worst[0] >= REJECTION_TARGET:
                return Design(taps, coefficients, shift, stopband, worst[0], worst[1],
                              worst[2], ripple, noise)
    raise RuntimeError("no FIR up to %d taps meets the targets" % last)


# OUTPUT FILES

def write_json(result, path=COEFFICIENT_FILE):
    data = {
        "generated_by": COMMAND + " (model/mbes_model/fir_design.py); do not edit",
        "taps": result.taps,
        "shift": result.shift,
        "coefficients": [int(v) for v in result.coefficients],
    }
    Path(path).write_text(json.dumps(data, indent=1) + "\n")


def write_verilog(result, path=VERILOG_FILE):
    taps = result.taps
    lines = [
        "// DDC FIR coefficients, generated by %s (model/mbes_model/fir_design.py); do not edit." % COMMAND,
        "",
        "localparam integer FIR_TAPS = %d;" % taps,
        "localparam integer FIR_SHIFT = %d;" % result.shift,
        "",
        "// h[0] in bits 17:0",
        "localparam [18*%d-1:0] FIR_COEFFICIENTS = {" % taps,
    ]
    for index in reversed(range(taps)):
        value = int(result.coefficients[index])
        separator = "," if index else ""
        lines.append("    18'h%05x%s // h[%d] = %d" % (value & 0x3FFFF, separator, index, value))
    lines.append("};")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main(root="."):
    result = design()
    write_json(result)
    write_verilog(result, Path(root) / VERILOG_FILE)
    victim, source = result.worst_pair
    print("taps %d, shift %d, rejection %.2f dB (sector %d into %d at %.1f kHz), "
          "ripple %+.4f/%+.4f dB, DDC noise %.2f LSB"
          % (result.taps, result.shift, result.rejection_db, source, victim,
             result.worst_frequency / 1e3, result.ripple_db[0], result.ripple_db[1], result.noise))
    return result
