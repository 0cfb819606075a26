# Place-and-route summary cases

Each folder holds a short `nextpnr.log` written by hand in the log format of nextpnr-ecp5 0.11.1, its `nextpnr.status`, and `expected.txt` with the exit code of `tools/pnr_summary.py` and, where it applies, the hold figure it must print or a part of its error message. `tests/flow/run_summary_cases.py` runs them all.

nextpnr prints its final timing report after `Routing complete.`. Within it, a hold block (`N Hold/min time violations`, then one `ERROR: Hold/min time violation` per path) appears only when N is above zero, so a complete report without that line means zero hold violations.

| Case | Input | Outcome |
|---|---|---|
| `met` | every clock passes after routing, no hold block; a failing clock line of the placer's estimate comes before routing and must be ignored | exit 0, hold 0 |
| `hold_violation` | every clock passes, two hold violations | exit 1, hold 2 |
| `no_timing_section` | routing complete, no clock report after it | exit 1 |
| `not_routed` | no `Routing complete.` line | exit 1 |
| `unparsed_hold` | a hold line without its count | exit 1 |
| `unparsed_clock` | a clock line that does not parse | exit 1 |
| `timed_out` | status 124 from `timeout`, the log ending inside the router's loop | exit 1, time limit named |
| `killed_after_routing` | status 137, a complete report with every clock passing (killed while writing its outputs) | exit 1, time limit named |

With the summary changed to ignore the hold count, `hold_violation` fails the runner (exit 0, expected 1), which was run once by hand.

With the time limit test taken out of the summary, `killed_after_routing` exits 0 and `timed_out` gives the routing message instead, so the runner fails both, which was run once by hand.
