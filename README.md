# sussex-mbes receive image

Verilog receive image of a four-sector multibeam echosounder on an ECP5 LFE5U-85F, speed grade 7, CABGA554. Four front-end boards send 96 hydrophone elements over source-synchronous LVDS links. Every element is mixed and decimated into four concurrent 20 kHz sector bands at 255, 285, 315 and 345 kHz, each sector forms 64 steered beams, and the beams leave as UDP over gigabit RGMII.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | every unit, data format, clock and reset, the main sizes and margins |
| `doc/interface.rst` | ports, pins, banks and I/O standards, registers, control datagrams, what is seen at the ports |
| `doc/design_review.rst` | the review table: failing cases, fixes and the test or run covering each |
| `doc/model_results.rst` | the bit-exact model's report (generated) |
| `runs/` | records of the full-size runs that decided something |

## Building and testing

The CI test command is

    make test

It runs every check listed in `tests/checks.list` side by side and ends with a line `N passed, N failed`: the pinout check and its bad-input cases, the flow settings check, Verilator lint of the whole RTL, the bit-exact model's tests, the unit testbenches, the self-checking top-level testbench against the model, the planted-fault (mutant) checks, and synthesis of the whole image with `synth_ecp5` followed by `nextpnr-ecp5 --pack-only`. `.ci/run` installs what CI needs and calls it.

Other targets:

| Command | Does |
|---|---|
| `make synth`, `make pack` | synthesis and packing of the whole image |
| `make pnr` | place and route of the whole image on the committed seed (`flow/seed`) with the committed LPF, no allow-fail option |
| `make pnr-seeds` | the committed seed and three others side by side |
| `make ooc` | out-of-context timing of every unit (128 MHz for 96 MHz domains, 166 MHz for 125 MHz domains) |
| `make model` | the Murphi models of the ping store's resend protocol (installs `rumur` if missing) |
| `make model-report` | the bit-exact model's report, rewriting `doc/model_results.rst` |
| `make runs` | every result above from the committed files |

Results go to `build/`, which is best made a link to a folder outside the checkout. Stages rerun when the content of their inputs changes, not their dates.

## Status
