# Clock crossing check cases

`pair.v` is a small two-clock design with one crossing of every kind that `tools/check_crossings.py` knows: a reset from a pin and one between the clocks, a `clk_b` reset asserted by the `clk_a` reset or a `clk_a` flag as the receive reset is, a 4-bit Gray count, a toggle, a value held for its toggle, a PPS level from a pin, a LUT RAM and a block RAM written on `clk_a` and read on `clk_b`. `tests/flow/run_crossing_cases.py` synthesizes it with Yosys, places and routes it with nextpnr-ecp5 on the project's device with `pair.lpf`, and runs the check on the result against the tables here. The defines `PLANT_UNLISTED`, `PLANT_LOGIC` and `PLANT_RESET_SOURCE` give the three faulty variants.

Synthesis names the flag register after the LUT input that it drives (`quiet_reset_in_LUT4_Z_C_TRELLIS_FF_Q`), and the planted variant moves it to input B, so the flagged reset row takes any of the four inputs. The planted register keeps its own name.

| Case | Input | Outcome |
|---|---|---|
| `pass` | clean design, `crossings.csv` | exit 0 |
| `unlisted` | a `clk_a` counter read straight into `clk_b` logic | exit 1, unlisted crossing |
| `logic_in_front` | a gate between the Gray register and its synchronizer | exit 1, LUT before the synchronizer |
| `skew_too_small` | `clocks_fast.csv` sets `clk_a` to 20 GHz, so the Gray skew limit is 0.05 ns | exit 1, bit skew |
| `unparsed_row` | a row with seven fields | exit 1, unparsed line |
| `stale_row` | a row for registers the design does not have | exit 1, listed but not found |
| `no_sdf` | the routed netlist without its SDF | exit 1 |
| `clock_unrouted` | the clean netlist with the routing of the `clk_b` global removed | exit 1, clock net without routing |
| `reset_any_source` | a further `clk_a` register into the flagged reset's synchronizer, `crossings_any_source.csv`, whose row takes any source (`.`) | exit 0, the planted source passes |
| `reset_extra_source` | the same design with `crossings.csv`, whose row names the `clk_a` reset and the flag | exit 1, unlisted crossing from the planted register |
