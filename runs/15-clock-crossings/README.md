# Run 15: clock crossings in the routed delays, and `clk_dsp` without a global network

The first part ran the RTL of run 13 (`b68e780`) with `flow/pnr.sh` writing the SDF and running `tools/check_crossings.py` on each seed: `make pnr` for seed 1, then `make pnr-seeds` at `1876415` for seeds 2 to 4 (seed 1's report was made by the same command by hand). The second part ran the same flow on the RTL with two clock buffers added in `mbes_clocks` (`9d6e974`), seed 1 with `make pnr` and seeds 2 to 4 with `flow/pnr.sh` directly.

Every crossing was where the table puts it on all four seeds: 855 paths in 88 crossings, none unlisted, no synchronizer with logic in front of it, every bound met. But the check failed every seed on one line:

    FAIL clock net $glbnet$clk_dsp (clk_dsp) reaches 45509 clock pins without routing

nextpnr had routed eight clocks onto globals and skipped `clk_dsp` without a message:

    Info:     routing clock net $glbnet$eth_txc_clk using global 0
    Info:     routing clock net $glbnet$sdram_clk_shifted using global 1
    ...
    Info:     routing clock net $glbnet$eth_tx_clk using global 7

The bitstream agrees. The tile of a `clk_dsp` flip-flop (`R88C56` on seed 1) has its LSR and data arcs but no clock arc, while an `eth_tx_clk` tile takes `G_HPBX0700`. nextpnr still reported `clk_dsp` at 97.92 MHz, because its clock networks carry no delay. Seed 1 here repeats run 13's seed 1 to the last figure, so run 13's bitstreams have the same fault.

The cause is nextpnr's global router. It visits its own buffers in the reverse order of promotion, gives a clock that drives only flip-flop, LUT RAM and I/O register clocks the lowest free global, and allows only globals 0 to 7 to a clock that also drives block RAM or multiplier clocks. The two PLL phase outputs, promoted last, took globals 0 and 1, and the seven large clocks had six left. We instantiated a DCCA for each phase output in `mbes_clocks`. nextpnr routes user buffers after its own, so the large clocks take globals 0 to 6 and the phase outputs 7 and 8. The crossing check now fails any clock net that reaches clock pins without routing, and the case `clock_unrouted` keeps that failure in CI.

| | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| run 13 RTL, `clk_dsp` global | none | none | none | none |
| run 13 RTL, `clk_dsp` MHz as reported | 97.92 | 96.36 | 97.38 | 95.17 |
| run 13 RTL, crossing check | FAIL (clock) | FAIL (clock) | FAIL (clock) | FAIL (clock) |
| buffers, `clk_dsp` global | 6 | 6 | 6 | 6 |
| buffers, `clk_dsp` MHz | not routed | **96.41** | 95.27 | **96.83** |
| buffers, other clocks | not routed | met | met | met |
| buffers, crossing check | not run | PASS | PASS | PASS |

With the buffers, seed 1 did not finish: router2 with timing-driven rip-up held one wire overused from iteration 250 and was stopped at iteration 499. Seeds 2 and 4 met every clock with no hold violation. Seed 3 missed `clk_dsp` by 0.8 %, on a path from the health unit's state register through the register port decode into the resend engine, 10.50 ns of which 8.79 ns is route. The placement moved a long way with two added cells, so the committed seed is not shown met with the fix.

The largest Gray skew over all runs was 1.82 ns against 10.42 ns (link 2 error counts, seed 2), and the one nearest its limit 1.40 ns against 8.00 ns (request FIFO read pointer, seed 1). The link flags settle in 2.92 ns at most against 20.83 ns, and the CRC-good clear leads the slot index record by 1.79 ns at most against 20.83 ns. `crossings-seed1-before.txt` and `crossings-seed2-buffers.txt` are the check's reports, and `summary-seed2-buffers.txt` and `summary-seed4-buffers.txt` the run summaries of seeds 2 and 4.

Not checked: the bitstreams on a board, the clock insertion delays and RAM write times that nextpnr does not model, and whether run 12 and earlier had the same global assignment (their logs are not kept).
