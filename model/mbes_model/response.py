import numpy as np

from .ddc import (CIC_DECIMATION, CIC_DROP, FIR_DECIMATION, LO_LENGTH, SAMPLE_RATE,
                  SECTOR_K, cic_response, lo_tables, sector_center)

ADC_NOISE_RMS = 2.0
NOISE_LIMIT = 9.13
BAND_HALF_WIDTH = 10e3


def frequency_response(taps, frequency, rate):
    """Complex response of integer or float taps at frequency (Hz) for the given rate."""
    frequency = np.asarray(frequency, dtype=np.float64)
    index = np.arange(len(taps))
    phase = np.exp(-2j * np.pi * np.multiply.outer(frequency / rate, index))
    return phase @ np.asarray(taps, dtype=np.float64)


def cic_gain(frequency):
    """CIC magnitude normalized to 1 at DC, frequency at the input rate."""
    nu = np.asarray(frequency, dtype=np.float64) / SAMPLE_RATE
    numerator = np.sin(np.pi * nu * CIC_DECIMATION)
    denominator = CIC_DECIMATION * np.sin(np.pi * nu)
    with np.errstate(invalid="ignore", divide="ignore"):
        ratio = np.where(np.abs(denominator) < 1e-15, 1.0, numerator / denominator)
    return np.abs(ratio) ** 3


def lo_lines(sector):
    """Spectral lines of the quantized conjugate LO: (line index l, coefficient)."""
    lo_cos, lo_sin = lo_tables(sector)
    conjugate = (lo_cos - 1j * lo_sin) / 2.0 ** 14
    return np.fft.fft(conjugate) / LO_LENGTH


def chain_components(coefficients, shift, sector, frequency):
    """Output components of the linear DDC chain for a unit cosine at frequency.

    Returns (amplitude, output_frequency, mixer_frequency) arrays of shape
    (len(frequency), 160): every LO line and both signs of the input tone.
    Rounding is left out, so this is the response of the quantized
    coefficients and LO tables.
    """
    frequency = np.atleast_1d(np.asarray(frequency, dtype=np.float64))
    lines = lo_lines(sector)
    line_frequency = np.fft.fftfreq(LO_LENGTH, 1.0 / SAMPLE_RATE)
    mixer = np.concatenate([np.add.outer(frequency, line_frequency),
                            np.add.outer(-frequency, line_frequency)], axis=1)
    weight = np.concatenate([np.broadcast_to(lines, (len(frequency), LO_LENGTH)),
                             np.broadcast_to(lines, (len(frequency), LO_LENGTH))], axis=1) / 2
    mixer = (mixer + SAMPLE_RATE / 2) % SAMPLE_RATE - SAMPLE_RATE / 2
    cic = frequency_response(cic_response(), mixer.ravel(), SAMPLE_RATE).reshape(mixer.shape)
    fir_rate = SAMPLE_RATE / CIC_DECIMATION
    fir = frequency_response(coefficients, mixer.ravel(), fir_rate).reshape(mixer.shape)
    amplitude = np.abs(weight * cic * fir) / 2.0 ** (CIC_DROP + shift)
    output_rate = fir_rate / FIR_DECIMATION
    output = (mixer + output_rate / 2) % output_rate - output_rate / 2
    return amplitude, output, mixer


def path_amplitude(coefficients, shift, sector, frequency, image=False):
    """Output amplitude through the main LO line only, for the direct path
    (input minus center) or the mixer image (minus input minus center)."""
    amplitude, _, _ = chain_components(coefficients, shift, sector, frequency)
    column = LO_LENGTH - SECTOR_K[sector] + (LO_LENGTH if image else 0)
    return amplitude[:, column]


def output_power(coefficients, shift, sector, frequency):
    """Power at the DDC output for a unit cosine input, summed over components.

    Components that land on the same output frequency are added in amplitude,
    which is the worst case for their phases.
    """
    amplitude, output, _ = chain_components(coefficients, shift, sector, frequency)
    power = np.zeros(amplitude.shape[0])
    for row in range(amplitude.shape[0]):
        bins = np.round(output[row], 3)
        for value in np.unique(bins):
            power[row] += amplitude[row, bins == value].sum() ** 2
    return power


def center_gain(coefficients, shift, sector):
    """Complex output amplitude per ADC LSB of cosine amplitude at the sector center."""
    return np.sqrt(output_power(coefficients, shift, sector, [sector_center(sector)])[0])


def passband_gain_db(coefficients, shift, sector, offsets):
    """Main-path gain at center + offset, in dB relative to the center."""
    frequency = sector_center(sector) + np.asarray(offsets, dtype=np.float64)
    amplitude, _, mixer = chain_components(coefficients, shift, sector, frequency)
    main = np.argmin(np.abs(mixer - np.asarray(offsets)[:, None]), axis=1)
    gain = amplitude[np.arange(len(frequency)), main]
    return 20 * np.log10(gain / center_gain(coefficients, shift, sector))


def rejection(coefficients, shift, victim, source, points=801):
    """Rejection of sector source's band at sector victim's output.

    Returns (worst tone rejection dB, frequency of that tone, band-noise
    rejection dB). Both are relative to the victim's own center response
    and to its own band, respectively.
    """
    offsets = np.linspace(-BAND_HALF_WIDTH, BAND_HALF_WIDTH, points)
    leak = output_power(coefficients, shift, victim, sector_center(source) + offsets)
    own = output_power(coefficients, shift, victim, sector_center(victim) + offsets)
    reference = center_gain(coefficients, shift, victim) ** 2
    worst = int(np.argmax(leak))
    tone = -10 * np.log10(leak[worst] / reference)
    band = -10 * np.log10(np.trapezoid(leak, offsets) / np.trapezoid(own, offsets))
    return tone, sector_center(source) + offsets[worst], band


def total_response(coefficients):
    """Impulse response from the mixer output to the FIR sum, at the input rate."""
    upsampled = np.zeros(CIC_DECIMATION * (len(coefficients) - 1) + 1)
    upsampled[::CIC_DECIMATION] = coefficients
    return np.convolve(cic_response().astype(np.float64), upsampled)


def predicted_noise(coefficients, shift, adc_noise=ADC_NOISE_RMS):
    """Predicted rms noise per component at each requantization point.

    Each rounding adds 1/12 LSB^2 of white noise at its own point.
    """
    mixer_gain = 131071 / 2.0 ** 14
    mixer = np.sqrt(adc_noise ** 2 * mixer_gain ** 2 / 2 + 1 / 12)
    cic_norm = np.sqrt(np.sum(cic_response().astype(np.float64) ** 2))
    fir_in_exact = mixer * cic_norm / 2.0 ** CIC_DROP
    fir_in = np.sqrt(fir_in_exact ** 2 + 1 / 12)
    chain_norm = np.sqrt(np.sum(total_response(coefficients) ** 2))
    fir_norm = np.sqrt(np.sum(np.asarray(coefficients, dtype=np.float64) ** 2))
    ddc_out_exact = np.sqrt((mixer * chain_norm / 2.0 ** CIC_DROP) ** 2
                            + (fir_norm ** 2 / 12)) / 2.0 ** shift
    return {"mixer output": mixer, "FIR input": fir_in,
            "DDC output": np.sqrt(ddc_out_exact ** 2 + 1 / 12)}
