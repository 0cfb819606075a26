# Bit-exact model

The package `mbes_model` is the reference for the receive image's arithmetic. The RTL matches it word for word: the DDC (mixer, CIC, FIR input requantization, FIR, output saturation), the ring and beamformer with the steering arithmetic, the requantizer, the beam packet format and the front-end lane frame. It needs Python 3.11 with the packages in `requirements.txt`:

    pip install -r model/requirements.txt

Commands run from the repository root:

| Command | Does |
|---|---|
| `PYTHONPATH=model python3 -m mbes_model fir-design` | designs the DDC FIR, writes `model/mbes_model/fir_coefficients.json` and `rtl/ddc/fir_coefficients.vh` |
| `PYTHONPATH=model python3 -m mbes_model report` | computes the model results and writes `doc/model_results.rst` (about half a minute) |
| `PYTHONPATH=model python3 -m mbes_model ddc-vectors --sector S --samples N --seed X --out DIR` | DDC unit test vectors |
| `PYTHONPATH=model python3 -m mbes_model beam-vectors --sector S --ranges R --seed X --out DIR` | ring and beamformer unit test vectors |
| `python3 -m pytest tests/model` | tests of the model itself |
| `python3 tests/cases/top/generate.py` | rewrites the top-level test cases |

## Modules

| Module | Contents |
|---|---|
| `numerics` | `rnd`, `rhe`, `wrap`, saturation with counts, hex helpers |
| `ddc` | LO tables, mixer, CIC, FIR input, FIR, `ddc()` for whole element arrays |
| `fir_design` | FIR design by linear programming, quantization, coefficient file writers |
| `response` | linear response of the quantized chain, rejection and ripple, noise prediction |
| `beam` | steering accumulator, delays and phases, weight tables, beamformer, requantizer, array geometry |
| `packets` | beam packet encode and decode |
| `pingstore` | resend entries and their results, resent packets, end answers |
| `control` | the control engine's repeat rule: host table, stored reply and datagram status 6 |
| `link` | 8b/10b, CRC-16/CCITT-FALSE, lane frames, the top-level stimulus and its noise generator |
| `system` | top-level case files and the expected beams of a whole run |
| `report`, `vectors` | the two commands above |

Integer arithmetic is int64 throughout. No value in the chain comes near 2^63: the FIR sums stay under 2^40 and the beam sums under 2^42. Running sums of the CIC are taken modulo 2^29 in blocks so that they never overflow either.

## DDC vector files

`ddc-vectors` runs the DDC from a reset at processing period n = 0 and writes:

| File | Contents |
|---|---|
| `bus.hex` | one line per element bus word in processing order: `bus_data0 bus_data1`, 4 hex digits each. Line `i` is sample period `n = i / 48`, `bus_slot = i mod 48`, so `bus_sample_mod = n mod 2560` |
| `ddc_out.hex` | one line per output and element, outputs `m = 0, 1, ...` in order and elements 0 to 95 within each: `I Q`, 5 hex digits each (18-bit two's complement) |
| `params.txt` | `name value` lines: sector, samples, seed, first_output (always 0), outputs, saturations (I and Q words counted separately), fir_taps, fir_shift |

Output `m` uses samples up to period `40m + 39`. The stimulus mixes in-band tones below and above the clip level, full-scale tones of other sectors, full-scale square waves, full-range white noise, a constant -32,768 and impulses, one kind per element in turn.

## Beam vector files

`beam-vectors` writes random ring contents, a steering table and the expected sums:

| File | Contents |
|---|---|
| `ring.hex` | `y[m]` for `m = 0, 1, ...`, 96 lines per output (elements 0 to 95): `I Q`, 5 hex digits each |
| `steering.txt` | 64 lines `slope rate`, signed decimal register values for beams 0 to 63 |
| `beams.hex` | one line per range and beam, ranges 0 to R-1 and beams 0 to 63 within each: `beam_i beam_q beam16_i beam16_q`, 11 hex digits for the 43-bit sums and 4 for the requantized words |
| `params.txt` | sector, ranges, seed, base_lag, t_int, tx_lead, sync_output (`m_s`), shift, ring_outputs, lag_clamps, requant_saturations |

Range sample `r` is formed in output period `k = m_s + tx_lead + base_lag + r + 2` and reads `y[k - 2 - lag]`. A testbench that writes `y[m]` into the ring during output period `m + 1` matches the DDC's timing. The steering table has a fan to plus and minus 75 degrees, slopes that clamp at both ends of the ring, the largest slopes (whose element delays wrap in 36 bits) and large rates. The first 8 elements hold only full-scale values.
