# Full-length cases

These cases run the whole image at the specification's rates for whole pings, so each takes about an hour of Verilator time and they are run by `make full-rate` only, never in CI. They use the format and the stimulus of `tests/cases/top/`: four boards, 96 elements at 1.2 MS/s, one tone per sector band, the 64-beam fan and transmit offsets of 0, 38,000, 97,000 and 144,000 clocks.

| Case | Pings | Window | Ping period | Resends | Compared |
|---|---|---|---|---|---|
| `full_window` | 3 | 14,000 (350 m) | 14,400 | the whole of ping 1 sector 3 (2,800 packets) from index 8,000 of ping 2, then the last packets of pings 1 and 2 after ping 2's window | every beam of pings 1 and 2 |
| `full_slot_range` | 3 | 16,384 (the rows of one slot) | 16,464, the shortest legal period | range samples 16,370 to 16,383 of ping 1 sector 1 and 0 to 9 of sector 2, from index 8,000 of ping 2 | every beam of pings 1 and 2 |

`generate.py` writes `config.txt` and `stimulus.bin`, which are committed, with the top-level generator's functions. With `--beams` it also keeps `expected.bin` (28.7 MB and 33.6 MB), which is not committed. The model takes about 4 and 6 minutes and up to 4.5 GB for them. Ping 0 is not compared, as in the top-level cases, whose format allows pings 1 and up only.

A ping period of 16,464 output periods is `T_lead + M + W + 3` = 16,463 rounded up to the multiple of 4 that the case format asks for.
