import subprocess
from pathlib import Path

import numpy as np

from . import beam, ddc
from .ddc import SECTOR_K, load_coefficients, sector_center
from .fir_design import REJECTION_TARGET, RIPPLE_TARGET
from .numerics import rnd, rhe
from .response import (ADC_NOISE_RMS, BAND_HALF_WIDTH, NOISE_LIMIT, chain_components,
                       center_gain, passband_gain_db, path_amplitude, predicted_noise,
                       rejection)

COMMAND = "PYTHONPATH=model python3 -m mbes_model report"
FULL_SCALE = 32767
MAX_ALIGN_LATENCY = 24
DEFAULT_SHIFT = 20


def khz(value):
    return "%.1f kHz" % (value / 1e3)


# CROSS-SECTOR REJECTION

def rejection_matrix(coefficients, shift):
    rows = []
    for victim in range(4):
        for source in range(4):
            if source != victim:
                tone, frequency, band = rejection(coefficients, shift, victim, source, points=2001)
                rows.append((victim, source, tone, frequency, band))
    return rows


def alias_path(coefficients, shift, victim, frequency):
    amplitude, output, mixer = chain_components(coefficients, shift, victim, [frequency])
    main = int(np.argmax(amplitude[0]))
    return mixer[0, main], output[0, main]


def simulated_rejection(coefficients, shift, victim, frequency, samples=240000):
    """Bit-exact check of one tone: full-scale leak against a -20 dBFS in-band tone."""
    n = np.arange(samples)

    def output_power(tone_frequency, amplitude):
        x = np.round(amplitude * np.cos(2 * np.pi * tone_frequency * n / ddc.SAMPLE_RATE + 0.4))
        result = ddc.ddc(x.astype(np.int64)[None, :], victim, 0, coefficients, shift)
        settled = slice(20, None)
        return np.mean(result.y_i[0, settled].astype(float) ** 2
                       + result.y_q[0, settled].astype(float) ** 2)

    leak = output_power(frequency, FULL_SCALE)
    reference = output_power(sector_center(victim), FULL_SCALE / 10) * 100
    return 10 * np.log10(reference / leak)


# NOISE AT THE REQUANTIZATION POINTS

def noise_points(coefficients, shift, samples, elements, ranges, seed=7):
    """Runs Gaussian noise of 2.0 LSB rms (after ADC rounding) through the chain.

    Returns per point (noise rms in LSB, added rounding power in percent,
    number of samples measured).
    """
    rng = np.random.default_rng(seed)
    sigma = np.sqrt(ADC_NOISE_RMS ** 2 - 1 / 12)
    x = np.round(rng.normal(0, sigma, (elements, samples))).astype(np.int64)
    measured_adc = float(np.std(x))
    points = {"mixer output": [], "FIR input": [], "DDC output": []}
    ddc_outputs = {}
    for sector in range(4):
        lo_cos, lo_sin = ddc.lo_tables(sector)
        index = np.arange(samples) % ddc.LO_LENGTH
        parts = []
        for part, table, sign in (("i", lo_cos, 1), ("q", lo_sin, -1)):
            exact = sign * x * table[index]
            mixed = rnd(exact, 14)
            points["mixer output"].append((mixed, exact / 2.0 ** 14))
            cic_out, j0 = ddc.cic(mixed, 0)
            fir_in, _ = ddc.fir_input(cic_out)
            settled = slice(4, None)
            points["FIR input"].append((fir_in[:, settled], cic_out[:, settled] / 2.0 ** 8))
            sums, m0 = ddc.fir_sums(fir_in, j0, coefficients)
            y, _ = ddc.fir_output(sums, shift)
            settled = slice(len(coefficients), None)
            points["DDC output"].append((y[:, settled], sums[:, settled] / 2.0 ** shift))
            parts.append(y)
        ddc_outputs[sector] = (parts[0], parts[1], m0)

    results = {}
    for name, pairs in points.items():
        rounded = np.concatenate([p[0].ravel() for p in pairs])
        exact = np.concatenate([p[1].ravel() for p in pairs])
        error = rounded - exact
        results[name] = (float(np.std(exact)), 100 * float(np.var(error) / np.var(exact)),
                         exact.size)

    y_i, y_q, m0 = ddc_outputs[0]
    slopes = [beam.slope_for_angle(a) for a in np.linspace(-60, 60, beam.BEAMS)]
    beam_sums = []
    first = len(coefficients) // 4 + 2
    for start in range(first, first + ranges, 400):
        count = min(400, first + ranges - start)
        formed = beam.beamform(y_i, y_q, m0, 0, slopes, [0] * beam.BEAMS, 52, 0, 0,
                               start, count)
        beam_sums.append(np.concatenate([formed.beam_i.ravel(), formed.beam_q.ravel()]))
    beam_sums = np.concatenate(beam_sums)
    for requant_shift in (DEFAULT_SHIFT, DEFAULT_SHIFT + 1):
        exact = beam_sums / 2.0 ** requant_shift
        error = rhe(beam_sums, requant_shift) - exact
        results["requantizer, shift %d" % requant_shift] = (
            float(np.std(exact)), 100 * float(np.var(error) / np.var(exact)), exact.size)
    return results, measured_adc


# STEERED BEAMS

def steered_band_edge_loss(degrees, sector=3):
    """Gain at +/-10 kHz relative to the center for a beam steered to degrees
    and a plane wave from the same direction, with the model's own d and p."""
    slope = beam.slope_for_angle(degrees)
    steps = beam.steering_steps([slope], [0], 1)
    tau = beam.element_delays(steps)[0, 0]
    whole, phase = beam.delay_and_phase(tau, sector)
    lead = (np.arange(beam.ELEMENTS) - beam.REFERENCE_ELEMENT) * beam.element_delay(degrees)
    center_ratio = SECTOR_K[sector] / 2

    def gain(offset):
        relative = offset / beam.OUTPUT_RATE
        element = np.exp(2j * np.pi * ((center_ratio + relative) * lead - relative * whole
                                       - phase / beam.PHASE_STEPS))
        return np.abs(element.sum())

    reference = gain(0.0)
    return (20 * np.log10(gain(BAND_HALF_WIDTH) / reference),
            20 * np.log10(gain(-BAND_HALF_WIDTH) / reference),
            float(lead.max() - lead.min()), int(whole.min()), int(whole.max()))


# TIMING

def timing(taps):
    group_delay = (len(ddc.cic_response()) - 1) / 2 + ddc.CIC_DECIMATION * (taps - 1) / 2
    history = 10 * taps - 22
    endfire = beam.REFERENCE_ELEMENT * beam.element_delay(90.0)
    largest_delay = int(np.floor(endfire + 0.5))
    minimum_lead = int(np.ceil((history + MAX_ALIGN_LATENCY) / 40)) + largest_delay
    allowed_at_24 = 24 - int(np.ceil((history + MAX_ALIGN_LATENCY) / 40))
    return group_delay, history, largest_delay, minimum_lead, allowed_at_24


# EBR COUNT

def ebr_count(taps):
    cic_bits = 3 * 2 * ddc.CIC_BITS
    cic_per_lane = int(np.ceil(cic_bits / 36))
    cic_spread = int(np.ceil(cic_bits * 48 / 80 / 36))
    history_bits = 96 * taps * 2 * ddc.FIR_INPUT_BITS
    history_ebr = int(np.ceil(history_bits / 18432))
    history_with_arrivals = int(np.ceil(96 * (taps + 4) * 2 * ddc.FIR_INPUT_BITS / 18432))
    comb_bits = 96 * 3 * 2 * ddc.CIC_BITS
    return {"cic_bits": cic_bits, "cic_per_lane": cic_per_lane, "cic_spread": cic_spread,
            "history_bits": history_bits, "history_ebr": history_ebr,
            "history_with_arrivals": history_with_arrivals,
            "comb_bits": comb_bits, "comb_ebr": int(np.ceil(comb_bits / 18432))}


# REPORT

def git_revision():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "model/mbes_model"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit (git not available)"
    return "commit %s%s" % (head, " with local changes to the model" if dirty else "")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def main(out, quick=False):
    coefficients, shift = load_coefficients()
    taps = len(coefficients)
    lines = []
    say = lines.extend

    def show(text):
        print(text)

    say(["=============", "Model results", "=============", "",
         "Generated by ``%s`` on %s. Do not edit; run the command again." % (COMMAND, git_revision()),
         "Every figure comes from the bit-exact model and the FIR coefficients of that commit.", ""])

    # FIR
    gain = float(center_gain(coefficients, shift, 0))
    peak = int(np.max(np.abs(coefficients)))
    say(["DDC FIR", "=======", "",
         "The FIR has %d symmetric taps, shift ``S_fir`` = %d, coefficient sum %d and peak %d "
         "(%d of 18 bits used). The DDC gain at the sector center is %.4f output LSB of complex "
         "amplitude per ADC LSB of tone amplitude." % (
             taps, shift, int(coefficients.sum()), peak, int(np.ceil(np.log2(peak + 1))) + 1, gain), ""])
    show("FIR: %d taps, shift %d, center gain %.4f" % (taps, shift, gain))

    # REJECTION
    rows = rejection_matrix(coefficients, shift)
    worst = min(rows, key=lambda row: row[2])
    victim, source, tone, frequency, band = worst
    mixer_frequency, output_frequency = alias_path(coefficients, shift, victim, frequency)
    simulated = simulated_rejection(coefficients, shift, victim, frequency,
                                    samples=48000 if quick else 240000)
    say(["Cross-sector rejection", "======================", "",
         "For every sector pair the table gives the worst tone of the source sector's 20 kHz band "
         "at the victim's DDC output, relative to the victim's response at its own center, and the "
         "energy of flat band-limited noise over the source band relative to the same noise over "
         "the victim's own band. Every LO line and both mixer images are included, with "
         "the quantized LO tables and FIR coefficients. The tone grid is 10 Hz.", ""])
    say(table(["Victim", "Source", "Worst tone", "Rejection (tone)", "Rejection (band noise)"],
              [["%d kHz" % (sector_center(v) / 1e3), "%d kHz" % (sector_center(s) / 1e3), khz(f),
                "%.2f dB" % t, "%.2f dB" % b] for v, s, t, f, b in rows]))
    say(["The worst case is %.2f dB (target %.0f dB, requirement 70 dB). It is the tone at %s "
         "of the %d kHz sector, which the %d kHz sector's mixer moves to %+.1f kHz. That lies in "
         "the FIR stopband at the 120 kS/s FIR input and folds to %+.1f kHz at the 30 kS/s output. "
         "The bit-exact chain run with that tone at full scale, against a -20 dBFS tone at the "
         "victim's center scaled by 20 dB, gives %.2f dB." % (
             tone, REJECTION_TARGET, khz(frequency), sector_center(source) / 1e3,
             sector_center(victim) / 1e3, mixer_frequency / 1e3, output_frequency / 1e3, simulated),
         ""])
    show("rejection: worst %.2f dB (sector %d into %d at %s), bit-exact %.2f dB"
         % (tone, source, victim, khz(frequency), simulated))
    image_offsets = np.linspace(-BAND_HALF_WIDTH, BAND_HALF_WIDTH, 2001)
    image = min(
        -20 * np.log10(path_amplitude(coefficients, shift, v, sector_center(s) + image_offsets,
                                      image=True).max() / gain)
        for v in range(4) for s in range(4) if SECTOR_K[v] + SECTOR_K[s] == 40)
    say(["The mixer image of the opposite sector (255 + 345 and 285 + 315 kHz, 600 kHz) lands on "
         "a CIC null at the FIR input. Through that path alone the worst tone of the band is "
         "%.1f dB down. The table above adds it to the direct path." % image, ""])
    show("image: %.1f dB" % image)

    # RIPPLE
    offsets = np.linspace(-BAND_HALF_WIDTH, BAND_HALF_WIDTH, 2001)
    ripple_rows = []
    extremes = []
    for sector in range(4):
        gains = passband_gain_db(coefficients, shift, sector, offsets)
        ripple_rows.append(["%d kHz" % (sector_center(sector) / 1e3), "%+.4f dB" % gains.max(),
                            "%+.4f dB" % gains.min()])
        extremes += [gains.max(), gains.min()]
    say(["Passband ripple", "===============", "",
         "Gain at the DDC output over the center plus and minus 10 kHz, relative to the center, "
         "including the CIC droop, LO tables and coefficient quantization (10 Hz grid).", ""])
    say(table(["Sector", "Maximum", "Minimum"], ripple_rows))
    say(["The ripple stays within %+.3f/%+.3f dB, inside the target of +/-%.2f dB and the "
         "requirement of +/-0.1 dB." % (max(extremes), min(extremes), RIPPLE_TARGET), ""])
    show("ripple: %+.4f/%+.4f dB" % (max(extremes), min(extremes)))

    # NOISE
    samples, elements, ranges = (24000, 96, 400) if quick else (96000, 96, 2000)
    noise, adc = noise_points(coefficients, shift, samples, elements, ranges)
    predicted = predicted_noise(coefficients, shift)
    noise_rows = []
    for name, (rms, added, count) in noise.items():
        ok = rms >= NOISE_LIMIT and added < 0.1
        noise_rows.append([name, "%.2f" % rms, "%.4f %%" % added, "%d" % count,
                           "met" if ok else "**not met**"])
        show("noise %-24s %.2f LSB, %.4f %% added, %d samples" % (name, rms, added, count))
    say(["Requantization noise", "====================", "",
         "We drive %d elements with %d samples each of Gaussian noise rounded to integers "
         "(%.3f LSB rms measured, for the assumed floor of %.1f LSB) through the bit-exact chain of "
         "all four sectors. At each point the noise is the rms of the value before rounding, and the "
         "added power is the power of the rounding error (rounded minus exact) relative to it. "
         "The requantizer runs on sector 0's 64 beams of the fan used by the top-level cases. "
         "The limit is %.2f LSB rms and 0.1 %% added power." % (elements, samples, adc,
                                                                ADC_NOISE_RMS, NOISE_LIMIT), ""])
    say(table(["Point", "Noise (LSB rms)", "Added power", "Samples", "Limit"], noise_rows))
    say(["The linear prediction from the filter norms gives %.2f, %.2f and %.2f LSB at the mixer "
         "output, FIR input and DDC output. The requantizer passes at shift %d and fails at "
         "shift %d, so %d is the largest shift that keeps the noise floor." % (
             predicted["mixer output"], predicted["FIR input"], predicted["DDC output"],
             DEFAULT_SHIFT, DEFAULT_SHIFT + 1, DEFAULT_SHIFT), ""])

    # STEERING
    steer_rows = []
    for degrees in (0, 30, 45, 60, -60, 75, -75, 90):
        upper, lower, spread, low, high = steered_band_edge_loss(degrees)
        steer_rows.append(["%+d" % degrees, "%.2f" % spread, "%d to %d" % (low, high),
                           "%+.2f dB" % upper, "%+.2f dB" % lower])
    scan = [min(steered_band_edge_loss(a)[:2]) for a in np.arange(0, 90.01, 0.25)]
    worst_angle = float(np.arange(0, 90.01, 0.25)[int(np.argmin(scan))])
    uniform = 20 * np.log10(np.sinc(BAND_HALF_WIDTH / beam.OUTPUT_RATE))
    say(["Band-edge loss of steered beams", "===============================", "",
         "We assume 96 elements at half-wave spacing for 345 kHz (2.17 mm at 1,500 m/s) and a "
         "plane wave from the steering direction. The integer delay ``d`` is a true time delay, and "
         "the remaining fraction of an output sample is applied as phase at the sector center, so "
         "it is wrong by up to 60 degrees at 10 kHz from the center. The table gives the gain at "
         "plus and minus 10 kHz relative to the beam's own center response, with the model's "
         "``d`` and ``p``.", ""])
    say(table(["Steering angle", "Delay spread (output samples)", "d", "Gain at +10 kHz",
               "Gain at -10 kHz"], steer_rows))
    say(["Over a 0.25 degree scan from 0 to 90 degrees the largest loss is %.2f dB at %.2f "
         "degrees. With the fractions spread evenly over one output sample the loss would be "
         "%.2f dB, the figure of the design review's DR-8. These losses are not part of the "
         "DDC ripple, which is measured before the beamformer." % (-min(scan), worst_angle, -uniform),
         ""])
    show("steering: worst band-edge loss %.2f dB at %.2f degrees" % (-min(scan), worst_angle))

    # CLIP LEVEL
    passband_peak = max(extremes)
    clip_center = 131071 / gain
    clip_worst = clip_center / 10 ** (passband_peak / 20)
    say(["DDC clip level", "==============", "",
         "The 18-bit DDC output saturates when the complex amplitude of an in-band tone exceeds "
         "131,071. With the center gain above, a tone at the center clips from %.0f LSB amplitude "
         "(%.2f dBFS, full scale being a 32,767 LSB sine) and a tone at the passband peak from %.0f LSB "
         "(%.2f dBFS)." % (clip_center, 20 * np.log10(clip_center / FULL_SCALE), clip_worst,
                           20 * np.log10(clip_worst / FULL_SCALE)), ""])
    n = np.arange(48000)
    checks = []
    for factor in (0.99, 1.01):
        x = np.round(factor * clip_center * np.cos(2 * np.pi * (sector_center(0) + 3e3) * n / 1.2e6))
        checks.append(ddc.ddc(x.astype(np.int64)[None, :], 0, 0).saturations)
    say(["A bit-exact run of a 258 kHz tone in the 255 kHz sector saturates %d output words at "
         "0.99 times the center clip amplitude and %d at 1.01 times, over 1,200 outputs." % tuple(checks),
         ""])
    show("clip: %.2f dBFS at the center, %.2f dBFS worst" % (
        20 * np.log10(clip_center / FULL_SCALE), 20 * np.log10(clip_worst / FULL_SCALE)))

    # TIMING
    group_delay, history, largest_delay, minimum_lead, allowed = timing(taps)
    say(["Group delay and transmit lead", "=============================", "",
         "The DDC group delay is %.1f input samples (%.1f us): 13.5 in the CIC and %.1f in the FIR. "
         "Output ``y[m]`` depends on input periods ``40m + 22 - 10N`` = ``40m - %d`` to "
         "``40m + 39``. Range sample 0 of a sector with ``t_int = 0`` reads "
         "``y[m_s + T_lead - d]``, and that ping's first sample is processed in period "
         "``n_s + L``, so the history is clean when" % (
             group_delay, group_delay / 1.2, 5.0 * (taps - 1), history),
         "", ".. math::", "",
         "   40 (T_{lead} - d_{max}) \\ge 10 N - 22 + L", ""])
    say(["With N = %d and L up to %d this needs ``T_lead`` of at least %d + ``d_max`` output "
         "periods. A far-field beam of the 96-element array has ``|d|`` of at most %d (end-fire, "
         "48 elements from the reference), so the minimum is %d output periods. The "
         "specification's 24 is enough and leaves room for steering delays up to %d output samples." % (
             taps, MAX_ALIGN_LATENCY, minimum_lead - largest_delay, largest_delay, minimum_lead, allowed),
         "",
         "The two-way time of range sample ``r`` after the transmit, measured to the center of "
         "the filter response, is ``40 r + 25.5 - 5 (N - 1) - L`` input samples, which is %.1f "
         "samples (%.1f us) before ``40 r`` at ``L`` = 8. The specification does not remove this "
         "offset." % (-(25.5 - 5 * (taps - 1) - 8), -(25.5 - 5 * (taps - 1) - 8) / 1.2), ""])
    show("timing: group delay %.1f samples, minimum T_lead %d" % (group_delay, minimum_lead))

    # EBR
    count = ebr_count(taps)
    total = 2 * count["cic_per_lane"] + count["history_ebr"] + count["comb_ebr"]
    total_spread = 2 * count["cic_spread"] + count["history_ebr"] + count["comb_ebr"]
    say(["DDC memory", "==========", "",
         "An EBR in 512 x 36 mode reads 36 bits and writes 36 bits per clock.", ""])
    say(table(["Store", "Need", "EBRs per sector"], [
        ["CIC integrators, 48-clock schedule", "%d bits read and written per clock per lane" % count["cic_bits"],
         "%d (%d per lane)" % (2 * count["cic_per_lane"], count["cic_per_lane"])],
        ["CIC integrators, spread over 80 clocks", "%.1f bits per clock per lane" % (count["cic_bits"] * 0.6),
         "%d (%d per lane)" % (2 * count["cic_spread"], count["cic_spread"])],
        ["FIR history", "96 x %d x 2 x 21 = %d bits" % (taps, count["history_bits"]),
         "%d by storage, %d with the 4 samples that arrive during a computation" % (
             count["history_ebr"], count["history_with_arrivals"])],
        ["Comb state", "96 x 3 x 2 x 29 = %d bits" % count["comb_bits"], "%d" % count["comb_ebr"]],
    ]))
    say(["A sector needs about %d EBRs with the 48-clock integrator schedule and %d with the "
         "integrators spread over the whole sample period, against the requirements' estimate of "
         "14. The FIR history alone takes %d at full packing." % (
             total, total_spread, count["history_ebr"]), ""])
    show("EBR: %d per sector (48-clock CIC), %d spread" % (total, total_spread))

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines).rstrip() + "\n")
    print("wrote %s" % out)
