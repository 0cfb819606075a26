# Run 20: first closing run with every change of the round

Commit `8214e07`, from a clean clone with an empty build folder, `make runs MODEL_THREADS=2`. The RTL is run 13's with the clock buffers of DR-34, the link stop drain (DR-29), the host table (DR-28), the `WINDOW` limit and resend status 8 (DR-32), the multiplexer's ready in reset (DR-27), the packetizer and SDRAM controller changes for `host_path`, the kept port registers (DR-33) and the `LINK_DELAY` reset value of 26 taps (DR-31). The placement is run 13's (static placer, hard-block floorplan) under the one-hour limit.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 96 | 82.71 | **97.14** | 83.89 | **98.96** |
| `rgmii_rxc` | 125 | 132.49 | 132.47 | 142.90 | 137.51 |
| `eth_tx_clk` | 125 | 139.80 | 145.03 | 152.67 | 125.75 |
| link clocks, lowest | 96 | 103.09 | 116.63 | 107.96 | 122.76 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossing check | | fail | fail | fail | fail |

Figures in MHz. Seeds 2 and 4 met every clock with no hold violation; seeds 1 and 3 missed `clk_dsp`. On seed 1 the worst path (12.09 ns, 10.16 ns of it route) runs from the Ethernet reset copy across 4.25 ns of route into the reply queue's reset and accept logic, and from its `take_in` across 3.21 ns into the control engine's state, so the queue's accept reaches the engine's state through logic on both sides of a unit boundary. Seed 3's is a reset route of the same kind (6.13 ns).

The crossing check failed on every seed on one line:

    FAIL unlisted crossing eth_tx_clk -> clk_dsp: ethernet.sent_count.source_count_TRELLIS_FF_Q -> ethernet.sent_count.gray_meta_TRELLIS_FF_Q/M

The top bit of a Gray count equals the top bit of its binary count, and Yosys merged the two flops of `eth_event_count`, so the crossing started from the count register, which the table does not list. The synchronizer saw the same bit as before, so the fault is one of naming, but the check is right to refuse it. The fix that followed (`1b97ee4`) keeps the Gray register whole. The same run's netlist smoke test failed before it began, because `make runs` checked the synthesis stamp from two makes at once and one lost its temporary file; the stamp script now writes a file of its own per call. Both fixes went into run 21, with the ping store's read check split per slot (`b7c93db`).

Every unit out of context (seed 1, `make ooc`) passed, `host_path` at 131.51 MHz, and so did the Murphi models and the four-state run. `placement.png` is seed 4's placement, drawn with the key of run 21's record.
