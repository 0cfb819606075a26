# Run 24: sign-off run of the link index rule decided on clean frames

Commit `0658e4a`, cloned into an empty folder with an empty build folder, then `make runs`: synthesis, then side by side the four seeds of `make pnr-seeds` (committed seed 2 and seeds 1, 3 and 4), `make ooc`, `make model`, `make model-report`, `make netlist-smoke` and `make fourstate`. No allow-fail or allow-unconstrained option is used, and every seed runs the clock crossing check on its routed netlist and SDF. The run started at 04:09 beside the full-length runs (run 32) and the top-level cases of the new index rule. The RTL differs from run 23 (`cca0a5b`) in the link lane alone: the index numbering moves only on a clean frame, at character 30, and once a lane has taken a sync a sync is taken only where its count reaches a multiple of 32 (DR-46).

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 96 | **96.26** | **98.18** | **101.76** | 95.72 |
| `rgmii_rxc` | 125 | 132.64 | 162.95 | 137.16 | 144.59 |
| `eth_tx_clk` | 125 | 159.82 | 150.78 | 137.80 | 161.45 |
| link clocks, lowest | 96 | 113.93 | 113.56 | 121.58 | 105.11 |
| `sdram_clk_shifted` | 96 | 689.66 | 754.72 | 630.52 | 526.59 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossing check | | pass | pass | pass | pass |
| bitstream | | packed | packed | packed | no |

Figures in MHz. Utilization on every seed: 42,818 LUT4 (51.2 %), 50,456 FF, 262 LUT RAM cells, 129 EBR (62 %), 80 MULT18X18D (51 %), 92 I/O, 2 PLLs, 9 DCCA. Against run 23 the eight lanes cost 777 LUT4 and 136 flip-flops more, for the second numbering's swap, the run count and the possible sync indices.

The committed seed and seeds 1 and 3 meet every clock with no hold violation, so the requirements' bar is met with all four reported. The aim of 100 MHz on the committed seed is not (98.18 MHz). Synthesis took 7 minutes, and the four seeds finished 20 to 25 minutes after place and route began. `make runs` ended with status 2, from seed 4's miss alone.

```
seed 1  clk_dsp 96.26 MHz PASS; crossing check: result: PASS
seed 2  clk_dsp 98.18 MHz PASS; crossing check: result: PASS
seed 3  clk_dsp 101.76 MHz PASS; crossing check: result: PASS
seed 4  ERROR: Max frequency for clock '$glbnet$clk_dsp': 95.72 MHz (FAIL at 96.01 MHz)
```

Seed 4 missed on a route inside the ping store's output stream that the placer spread across the die, as every earlier miss was a route between units: from the stream's answer flop at (81,5) to a header decode at (75,37) and back to the header shift register's reset at (90,8), 10.45 ns with 9.01 ns of route (3.46 and 4.29 ns for the two long hops). No link path is near the limit of `clk_dsp` on any seed.

The crossing check passed on all four seeds: 855 paths in 88 crossings, none unlisted. The largest Gray skew is 1.245 ns against 8.000 ns (control FIFO read pointer, seed 3), link flag values arrive within 2.02 ns and the CRC-good bits within 1.71 ns of skew, both against 20.83 ns. `crossings-seed2.txt` is the committed seed's report.

Out of context at 128 MHz (166 MHz for the 125 MHz domains), seed 1 of each unit: link path `clk_dsp` 152.25 and link clocks 139.24 or more (run 23: 159.34 and 143.16). Every other unit gave run 23's figure, its RTL being unchanged: DDC 165.76, sector beamformer 158.43, beam path 148.52, host path with the ping store 130.86, Ethernet receive 186.60, transmit 200.68 and `clk_dsp` 183.82, health and flash 133.28, ping store 133.64, I/O control 286.29. All pass.

The four-state run passed (327,269 checks, no unknown control output, the planted fault caught). The netlist smoke test passed: `smoke` on the synthesized netlist gave 0 of 51,200 beam words differing (1,272,742 cycles in 807 s), and the netlist with sectors 0 and 1 swapped failed (25,575 of 51,200 words differ). The message model with one host passed with 7,258,196 states, with two hosts 4,972,515 states, and the pipeline model 5,225,320 states, as in run 23, within their 300 s limits. The model report came out with run 23's figures, only the commit in its first line changed.

Not checked here: the bitstreams on a board, the I/O cell paths in any timer (only the hand budgets, unchanged by this run), and the clock insertion and RAM write times that nextpnr does not model.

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
