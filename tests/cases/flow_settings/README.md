# Flow settings cases

Each folder holds files that are laid over a copy of the project's `flow/` folder and `Makefile` before `tools/check_flow.py` runs on the copy, and `expected.txt` with the exit code and a part of the message. `tests/flow/run_flow_cases.py` runs them all. A folder without flow files checks the project's own settings.

| Case | Input | Outcome |
|---|---|---|
| `met` | the project's flow files | exit 0 |
| `no_time_limit` | nextpnr not run under `timeout` | exit 1 |
| `limit_raised` | a limit of 5,400 s | exit 1 |
| `limit_in_minutes` | a limit of `90m`, which the check does not read as seconds | exit 1 |
| `no_kill_after` | `timeout` without `--kill-after` | exit 1 |
| `second_run_unlimited` | a second nextpnr run, without a limit, after a timed-out one | exit 1 |

With the limit in the check raised to 99,999 s, `limit_raised` fails the runner (exit 0, expected 1), which was run once by hand.
