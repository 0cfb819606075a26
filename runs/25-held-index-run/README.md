# Run 25: sign-off run of the held index frame, committed seed missed

Commit `71ddbfb`, cloned into an empty folder with an empty build folder, then `make runs`: synthesis, then side by side the four seeds of `make pnr-seeds` (committed seed 2 and seeds 1, 3 and 4), `make ooc`, `make model`, `make model-report`, `make netlist-smoke` and `make fourstate`. No allow-fail or allow-unconstrained option is used. The run started at 10:11 beside the full-length runs of the same RTL (run 33) and the top-level coverage run. The RTL differs from run 24 (`0658e4a`) in the link lane alone: while the numbering in use rests on one clean frame, a sync that the other numbering allows stays possible, and such a frame is held in a 12-word store of the lane until the next clean frame decides (DR-47).

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 96 | **99.79** | 95.51 | **101.73** | not routed |
| `rgmii_rxc` | 125 | 149.77 | 151.61 | 159.01 | |
| `eth_tx_clk` | 125 | 138.58 | 141.64 | 141.36 | |
| link clocks, lowest | 96 | 106.81 | 104.74 | 107.69 | |
| `sdram_clk_shifted` | 96 | 737.46 | 698.81 | 691.56 | |
| hold violations | 0 | 0 | 0 | 0 | |
| crossing check | | pass | pass | pass | fail (no routed netlist) |
| bitstream | | packed | no | packed | no |

Figures in MHz. Utilization on every seed: 44,128 LUT4 (52.8 %), 50,744 FF, 294 LUT RAM cells, 129 EBR (62 %), 80 MULT18X18D (51 %), 92 I/O, 2 PLLs, 9 DCCA. Against run 24 the eight lanes cost 1,310 LUT4 and 288 flip-flops more.

The committed seed missed `clk_dsp`, so this run does not meet the sign-off bar. Seed 4 was stopped at the flow's one-hour limit with the router still ripping up 14 failing timing paths, and counts as failed. Seeds 1 and 3 met every clock.

```
seed 1  clk_dsp 99.79 MHz PASS; crossing check: result: PASS
seed 2  ERROR: Max frequency for clock '$glbnet$clk_dsp': 95.51 MHz (FAIL at 96.01 MHz)
seed 3  clk_dsp 101.73 MHz PASS; crossing check: result: PASS
seed 4  pnr_summary: nextpnr was stopped at the time limit, seed failed
```

Seed 2 missed on the packetizer's header shift register. The enable of its 368 registers was decoded from `issue` (the byte issue, from the send state and the outstanding count) and `in_header`, and its net ran from (70,17) to the registers at (81,21) in 4.62 ns, 10.47 ns in all with 9.18 ns of route:

```
clk-to-q  0.46  0.46 Source host.packets.issue_end_..._TRELLIS_FF_Q.Q
routing   1.36  2.84 Net host.packets.issue_end_LUT4_D_C[0] (63,13) -> (64,8)
routing   1.56  5.64 Net host.packets.pending_lost_..._Z[1] (66,9) -> (70,17)
routing   4.62 10.47 Net host.packets.pending_lost_..._LUT4_D_Z (70,17) -> (81,21)
                     Sink host.packets.header_shift_TRELLIS_FF_Q_143.CE
```

The fix (`0ec4d9f`) registers the issue for the shift, so the enable is a decode of the state and one flop, and an issue in the clock after another takes the byte below the top. It was laid out again in run 26. The link path itself is nowhere near the limit of `clk_dsp` on any seed.

The crossing check passed on seeds 1 to 3: 855 paths in 88 crossings. The largest Gray skew is 1.202 ns against 8.000 ns (beam FIFO read pointer, seed 3).

Out of context at 128 MHz, seed 1: link path 8,002 LUT4, 4,731 FF, 128 LUT RAM cells and 8 EBRs, `clk_dsp` 144.38 and link clocks 135.45 MHz or more (run 24: 6,722 LUT4, 152.25 and 139.24 MHz). Every other unit gave run 24's figure. The four-state run passed (327,269 checks). The netlist smoke test passed (0 of 51,200 beam words differ), and the netlist with sectors swapped failed (25,575 differ). The message models passed with 7,258,196 and 4,972,515 states and the pipeline model with 5,225,320, as in run 24.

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
