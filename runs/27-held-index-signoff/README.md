# Run 27: sign-off run of the held index frame

Commit `ad7ec21` (RTL, constraints and flow), cloned into an empty folder with an empty build folder, then `make runs` as in runs 25 and 26. The RTL differs from run 24 (`0658e4a`) in the link lane (DR-47: the other numbering's syncs stay possible while the numbering in use rests on one clean frame, such a frame is held in the lane until the next clean frame decides, and the sample flag and place are registered at the decode) and in the packetizer (the header shift enabled by the issue registered). The run started at 14:43 beside the full-length runs of the same RTL and a CI run.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 96 | **97.13** | **99.15** | **99.34** | **99.36** |
| `rgmii_rxc` | 125 | 167.67 | 135.37 | 152.81 | 125.53 |
| `eth_tx_clk` | 125 | 153.14 | 151.22 | 145.07 | 138.52 |
| link clocks, lowest | 96 | 111.84 | 98.90 | 104.37 | 100.47 |
| `sdram_clk_shifted` | 96 | 638.57 | 865.80 | 765.70 | 700.28 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossing check | | pass | pass | pass | pass |

Figures in MHz. Utilization on every seed: 44,032 LUT4 (52.6 %), 50,776 FF, 294 LUT RAM cells, 129 EBR (62 %), 80 MULT18X18D (51 %), 92 I/O, 2 PLLs, 9 DCCA. Against run 24 that is 1,214 LUT4 and 320 flip-flops more, for the held frame.

Every seed met every clock with no hold violation, so the requirements' bar is met with all four reported, for the first time since run 20. The aim of 100 MHz on the committed seed is not (99.15 MHz). Against run 26 the link clocks' worst paths left the held-frame logic: the lowest link clock is 98.90 MHz (seed 2) against 95.20 and 95.27 MHz on seeds 3 and 4 of run 26.

The crossing check passed on all four seeds: 855 paths in 88 crossings, none unlisted. The largest Gray skew is 1.541 ns against 8.000 ns (reply FIFO read pointer, seed 2). `crossings-seed2.txt` is the committed seed's report.

Out of context at 128 MHz (166 MHz for the 125 MHz domains), seed 1 of each unit: link path 7,944 LUT4, `clk_dsp` 147.25 and link clocks 135.89 MHz or more; `host_path` 124.08 MHz, which misses 128 MHz on a control engine path whose RTL is unchanged (known issue 26), so `make ooc` and with it `make runs` end with an error. Every other unit gave run 24's figure. The four-state run passed (327,269 checks, no unknown control output, the planted fault caught). The message models passed with 7,258,196 and 4,972,515 states and the pipeline model with 5,225,320, as in run 24. The netlist smoke test passed `smoke` on the synthesized netlist (0 of 51,200 beam words differ, 1,272,742 cycles in 1,792 s), and the netlist with sectors 0 and 1 swapped failed (25,575 of 51,200 words differ). `make runs` ended with status 2, from `make ooc` alone.

Not checked here: the bitstreams on a board, the I/O cell paths in any timer, and the clock insertion and RAM write times that nextpnr does not model.

## Placement of seed 2

`placement.png` is seed 2's placement (`tools/placement_png.py --floorplan flow/floorplan.py`). Black lines are the sector strips of the floorplan. The strip under the die gives the colours in the order of the key.

| Key | Colour | Unit |
|---|---|---|
| 1 | #78aaf0 | sector 0 DDC |
| 2 | #78dc8c | sector 1 DDC |
| 3 | #f0c86e | sector 2 DDC |
| 4 | #f08c96 | sector 3 DDC |
| 5 | #1e46aa | sector 0 ring and beamformer |
| 6 | #148232 | sector 1 ring and beamformer |
| 7 | #aa7814 | sector 2 ring and beamformer |
| 8 | #aa1e32 | sector 3 ring and beamformer |
| 9 | #3c3c3c | steering and ping timing |
| 10 | #8c8c8c | rest of the beam path |
| 11 | #f07814 | link receivers and pads |
| 12 | #963cc8 | MAC and RGMII |
| 13 | #009696 | ping store and SDRAM controller |
| 14 | #dc3caa | health and flash |
| 15 | #6e4628 | host path (packetizer, control, registers) |
| 16 | #bebebe | other (top level, bus stages, resets) |
