# Run 26: the header enable registered, committed seed met, link clocks missed

Commit `0ec4d9f`, cloned into an empty folder with an empty build folder, then `make runs` as in run 25. The RTL differs from run 25 (`71ddbfb`) in the packetizer alone: the header shift register is enabled by the byte issue registered, a clock after it, and an issue in the clock after another takes the byte below the top. The run started at 11:58 beside a full-length run of the same RTL and the top-level cases.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 96 | not routed | **103.90** | 100.67 | 96.49 |
| `rgmii_rxc` | 125 | | 167.17 | 140.71 | 136.28 |
| `eth_tx_clk` | 125 | | 142.80 | 146.89 | 142.03 |
| link clocks, lowest | 96 | | 99.65 | 95.20 (`link_clk[2]`) | 95.27 (`link_clk[3]`) |
| `sdram_clk_shifted` | 96 | | 753.01 | 941.62 | 691.56 |
| hold violations | 0 | | 0 | 0 | 0 |
| crossing check | | fail (no routed netlist) | pass | pass | pass |
| bitstream | | no | packed | no | no |

Figures in MHz. Utilization on every seed: 44,072 LUT4 (52.7 %), 50,744 FF, 294 LUT RAM cells, 129 EBR, 80 MULT18X18D.

The committed seed met every clock, with `clk_dsp` above the aim of 100 MHz for the first time, and the packetizer's header logic left the worst paths. No other seed met every clock, so the bar of one more seed is not met. Seed 1 was stopped at the one-hour limit with the router ripping up 14 failing timing paths, as seed 4 of run 25 was. Seeds 3 and 4 missed a link clock by less than 1 %, both in the held-frame logic of the link lane:

```
seed 3  link_clk[2]  95.20 MHz: decoded_number -> sample range compare (carry chain) -> copy select -> record write enable, 10.50 ns, 8.79 ns of route
seed 4  link_clk[3]  95.27 MHz: decoded_number -> sample and copy selects -> counter enable, 10.50 ns, 8.79 ns of route
```

The sample range was compared on the character number after the decode register, and the held frame's copy select, which steers the record, sample and counter writes, came after that compare. The fix (`ad7ec21`) registers the sample flag and the sample's place in the frame at the decode, so the copy select is one gate after two flops. It was laid out again in run 27.

The crossing check passed on seeds 2 to 4: 855 paths in 88 crossings, largest Gray skew 1.066 ns against 8.000 ns (request FIFO read pointer, seed 3). The four-state run passed (327,269 checks). The netlist smoke test passed and the netlist with swapped sectors failed. The models passed with run 25's state counts. Out of context, `host_path` seed 1 gave 124.08 MHz against 128 (a path in the control engine's host table from a carry chain to the repeat decision, an RTL unchanged since run 24), so `make ooc` and with it `make runs` ended with an error; every other unit gave run 25's figure.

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
