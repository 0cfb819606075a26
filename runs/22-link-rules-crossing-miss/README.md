# Run 22: link index and lock rules, crossing check failed

Commit `dba5ebe` (the new link index and lock rules, the stop while waiting for lock and the PHY reset at power-up), cloned into an empty folder with an empty build folder, then `make runs`. The run started at 21:51 on a machine shared with four other jobs, and the four seeds finished routing within 40 minutes.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 96 | 98.87 | 99.72 | 94.98 | 99.78 |
| `rgmii_rxc` | 125 | 132.61 | 143.14 | 133.23 | 133.00 |
| `eth_tx_clk` | 125 | 153.52 | 144.55 | 143.12 | 167.81 |
| link clocks, lowest | 96 | 96.81 | 98.84 | 99.14 | 106.97 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossing check | | fail | fail | fail | fail |

Figures in MHz. Utilization: 42,099 LUT4, 50,305 FF, 262 LUT RAM cells, 129 EBR, 80 MULT18X18D.

The crossing check failed on every seed with two unlisted crossings:

```
FAIL unlisted crossing eth_tx_clk -> clk_dsp: ethernet.sent_count.source_count_TRELLIS_FF_Q -> ethernet.sent_count.gray_meta_TRELLIS_FF_Q/M
FAIL unlisted crossing eth_rx_clk -> clk_dsp: ethernet.fcs_error_count.source_count_TRELLIS_FF_Q -> ethernet.fcs_error_count.gray_meta_TRELLIS_FF_Q/M
```

The top bit of a Gray count equals the top bit of the binary count beside it. The `keep` on the Gray register (DR-39) kept the register's name but not its flop, and with this netlist Yosys kept the binary flop for two of the three Ethernet event counts. The synchronizer still saw the right bit, but the crossing started from a register that the table does not list. The fix (`1122253`) keeps only the Gray register and steps it through its binary value, so there is no twin flop to merge. A synthesis of the fixed RTL has all four `source_gray` flops of each count.

Two more causes from this run went into the next one:

- The lane's index decision was the critical path of every link clock (seed 1 `link_clk[3]` at 96.81 MHz: decoded byte across 3.02 ns of route, two 16-bit compares, the decision and the index counter's enable, 10.33 ns). The high index byte is now compared at character 1 (`57eddd9`), which took the link path out of context from 134.35 to 143.02 MHz or more at 128 MHz, with the same behaviour clock for clock.
- The receive reset row of the crossing table could not name the stopped-RXC flag, which Yosys named after whichever LUT input it fed. The flag register is now kept under its own name and the row lists both sources exactly.

Seed 3 missed `clk_dsp` at 94.98 MHz on board C's pad start-up sequence (`link_pads[2]`), whose state logic sits at the right edge and reached a tap counter placed mid-die over 4.22 ns of route (10.53 ns in all).

`make model` passed with the same state counts as run 21, `make fourstate` passed, and the netlist smoke test passed (0 of 51,200 beam words differ, the swapped netlist 25,575). `make model-report` stopped at a missing scipy on this machine, so the Makefile now installs the model's packages first. `make ooc` gave the figures of run 21 for every unit but the link path, which was run again by hand on the later RTL (above).

`placement.png` is seed 2 (`tools/placement_png.py --floorplan flow/floorplan.py`, key as in run 21). `summary.txt` holds the clock lines and the crossing verdicts of all four seeds.
