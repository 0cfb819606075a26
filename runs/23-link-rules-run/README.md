# Run 23: sign-off run of the link index and lock rules

Commit `cca0a5b`, cloned into an empty folder with an empty build folder, then `make runs`: synthesis, then side by side the four seeds of `make pnr-seeds` (committed seed 2 and seeds 1, 3 and 4), `make ooc`, `make model`, `make model-report`, `make netlist-smoke` and `make fourstate`. No allow-fail or allow-unconstrained option is used, and every seed runs the clock crossing check on its routed netlist and SDF. The run started at 23:10 on a machine shared with the top-level coverage run. The RTL differs from run 22 (`dba5ebe`) in the Ethernet event counts, which keep only their Gray register, the lane's split index compare and the named stopped-RXC flag, and the crossing table names both sources of the receive reset.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 96 | **97.90** | **98.04** | 95.64 | **102.64** |
| `rgmii_rxc` | 125 | 149.90 | 169.20 | 141.74 | 160.59 |
| `eth_tx_clk` | 125 | 149.63 | 161.52 | 148.17 | 147.75 |
| link clocks, lowest | 96 | 107.12 | 103.35 | 100.07 | 101.24 |
| `sdram_clk_shifted` | 96 | 942.51 | 734.75 | 859.11 | 715.31 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossing check | | pass | pass | pass | pass |
| bitstream | | packed | packed | no | packed |

Figures in MHz. Utilization on every seed: 42,041 LUT4 (50.3 %), 50,320 FF, 262 LUT RAM cells, 129 EBR (62 %), 80 MULT18X18D (51 %), 92 I/O, 2 PLLs, 9 DCCA. Against run 21 the changes since then cost 508 LUT4 and 205 flip-flops.

The committed seed and seeds 1 and 4 meet every clock with no hold violation, so the requirements' bar is met with all four reported. The aim of 100 MHz on the committed seed is not (98.04 MHz). Seeds 2 to 4 finished within 40 minutes of the start of place and route on the loaded machine. Seed 1 finished last, after several hundred router iterations with one wire overused, well inside the one-hour limit.

```
seed 1  clk_dsp 97.90 MHz PASS; crossing check: result: PASS
seed 2  clk_dsp 98.04 MHz PASS; crossing check: result: PASS
seed 3  ERROR: Max frequency for clock '$glbnet$clk_dsp': 95.64 MHz (FAIL at 96.01 MHz)
seed 4  clk_dsp 102.64 MHz PASS; crossing check: result: PASS
```

Seed 3 missed on a route between units, as every earlier miss did: board D's pad start-up flop at the right edge (124,42) reached the host register file's read tree mid-die over 5.09 ns of route (10.46 ns, 8.75 ns of it route). Run 22's seed 3 missed on board C's start-up sequence in the same way.

The crossing check passed on all four seeds: 855 paths in 88 crossings, none unlisted. The receive reset row now has 6 paths, from the two named sources into the three flops of the synchronizer. The largest Gray skew is 1.208 ns against 8.000 ns (beam FIFO read pointer, seed 2), link flag values arrive within 2.15 ns and the CRC-good bits within 1.78 ns of skew, both against 20.83 ns. `crossings-seed2.txt` is the committed seed's report.

Out of context at 128 MHz (166 MHz for the 125 MHz domains), seed 1 of each unit: DDC 165.76, sector beamformer 158.43, beam path 148.52, host path with the ping store 130.86, link path `clk_dsp` 159.34 and link clocks 143.16 or more, Ethernet receive 186.60, transmit 200.68 and `clk_dsp` 183.82, health and flash 133.28, ping store 133.64, I/O control 286.29. All pass.

The four-state run passed (327,269 checks, no unknown control output, the planted fault caught). The netlist smoke test passed: `smoke` on the synthesized netlist gave 0 of 51,200 beam words differing (1,272,742 cycles in 970 s), and the netlist with sectors 0 and 1 swapped failed. `make model` ran past its 300 s limit on the first model while the machine carried the four seeds, the coverage run and the netlist build (`resend_messages: FAIL, ran past 300 s`), and `make model-report` stopped at the missing scipy. Both were run again from the same clone once the seeds had finished: the message model with one host passed with 7,258,196 states in 127 s, with two hosts 4,972,515 states, and the pipeline model 5,225,320 states, as in run 21, and the model report came out with the same figures as run 21's, only the commit in its first line changed.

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
