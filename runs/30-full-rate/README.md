# Run 30: full-length runs at the stated rates

Commit `aa5bc81`. `full_window` was started a minute before it, at `ca314a0`, which differs only by the files of the other case. The expected beams were made with `tests/cases/full_rate/generate.py --out build/full_rate/cases --beams NAME`, and each case was then run with the command that `make full-rate` gives it:

    TOP_SKIP_BUILD=1 TOP_BUILD_DIR=build/full_rate/top TOP_CASE_TIME_LIMIT=14400 \
        tests/top/run_case.sh build/full_rate/cases/NAME --rates build/full_rate/NAME.rates

The two cases ran side by side, started by hand as soon as each case was generated. `make full-rate` itself was not run end to end. Its generation stage was run alone (`make BUILD=build/mk_check build/mk_check/full_rate/cases/made`), and it made the same `config.txt` and `stimulus.bin` as the committed ones and the same `expected.bin`.

Both cases run the real top level for three whole pings: four boards, 96 elements at 1.2 MS/s (115.2 Msample/s into each sector), transmit offsets 0, 38,000, 97,000 and 144,000 clocks, and every beam of pings 1 and 2 compared with the model.

| Case | Window | Ping period | Simulated | Wall clock | clk_dsp cycles per second |
|---|---|---|---|---|---|
| `full_window` | 14,000 | 14,400 | 1,434.0 ms | 7,971 s | 17,271 |
| `full_slot_range` | 16,384 | 16,464 | 1,647.0 ms | 8,457 s | 18,697 |

## Simulation speed

We measured `smoke` first, one process per build, with the load of the machine at the time.

| Build | Load average | clk_dsp cycles per second |
|---|---|---|
| one thread (`tests/top/build.sh`) | 2.5 | 44,707 |
| `--threads 2` (`TOP_THREADS=2 TOP_BUILD_DIR=build/top-threads2`) | 14 to 18 | 10,261 |
| `--threads 4` | 14 to 18 | 4,083 |

The harness evaluates the model at every clock edge, more than 25 per `clk_dsp` cycle (16 of them from the four 192 MHz link clocks), so each evaluation is small and the threads spend their time synchronizing. The full runs therefore use one thread each. At 44,707 cycles per second a 14,400-period ping (46.08 M cycles) takes 17 minutes, so three pings fit in one run and neither the second ping nor the resend was cut out. During the runs the machine was shared with a load average of 50 to 170 on 15 cores. Each run got about 40 % of a core, which made the runs 2.6 times longer than planned.

## Rates

From `build/full_rate/NAME.rates` (`full_window.rates` and `full_slot_range.rates` here). A live span runs from the start of a ping's first live packet to the start of the first packet of its last range group, so it holds 2,799 whole groups of four packets for `full_window`.

| Figure | Required | `full_window` ping 1 | `full_window` ping 2 | `full_slot_range` ping 1 | `full_slot_range` ping 2 |
|---|---|---|---|---|---|
| Span | | 466.500 ms | 466.500 ms | 545.964 ms | 545.964 ms |
| Live packets in the span | 4 per group | 11,196 | 11,196 | 13,104 | 13,104 |
| Live beam payload at the RGMII pins | 245.76 Mb/s | 245.760 | 245.760 | 245.776 | 245.776 |
| Live frames with a 12-byte gap | 264.58 Mb/s | 264.576 | 264.576 | 264.593 | 264.593 |
| Every frame on the line | | 265.921 | 332.089 | 265.940 | 266.040 |
| Smallest gap between frames | 12 bytes | 33 | 33 | 33 | 33 |
| SDRAM writes | 245.76 Mb/s | 245.760 | 245.760 | 245.761 | 245.761 |
| SDRAM reads | | 0 | 61.462 | 0 | 0.090 |

Rates are in Mb/s. The 16,384-sample window ends in a group of four range samples, whose packets leave four output periods after the group before rather than five. Its span therefore holds 3,276 groups in 16,379 output periods, and the payload comes out 16,380 / 16,379 of 245.76 Mb/s.

In ping 2 of `full_window` the whole of ping 1 sector 3 was resent, 2,800 packets in 58.217 ms:

| Figure over the resend | Value |
|---|---|
| Resent payload | 492.328 Mb/s |
| Resent frames on the line | 530.022 Mb/s |
| Live payload beside it | 245.549 Mb/s |
| Every frame on the line | 795.691 Mb/s |
| SDRAM writes, reads and both | 245.830, 492.148 and 737.978 Mb/s |

The live payload over the resend span is 0.09 % low because the span ends on a resent packet rather than on a live group. No live packet was lost:

```
resend datagram 0 entry 0 (ping 1 sector 3 ranges 0+14000): 2800 packets from 967.240 to 1025.457 ms, end answer done with 14000 sent at 1025.458 ms
transmit: 0 live and 0 resend sequence numbers missing, TX_DROPPED grew by 0 and TX_LOST by 0, 33600 packets handed to the MAC, 33600 live and 2805 resent packets and end answers received
```

## Ping store and SDRAM

| Figure | Required | `full_window` | `full_slot_range` |
|---|---|---|---|
| `STORE_ROWS_WRITTEN` | pings x rows | 42,000 | 49,152 |
| `STORE_ROWS_BEYOND` | 0 | 0 | 0 |
| Slot 0 at the end | ping 2 complete | ping 2, mark 14,000 | ping 2, mark 16,384 |
| Slot 1 at the end | ping 1 complete | ping 1, mark 14,000 | ping 3 being written, mark 0 |
| Longest row refresh interval (SDRAM model) | 64 ms | 63.920 ms | 63.920 ms |
| Longest gap between AUTO REFRESH commands | | 1,276 clocks | 1,265 clocks |
| Longest wait of a row write (`SDRAM_TIMING`) | | 138 clocks (1.44 us) | 0 clocks |
| SDRAM words written | 512 per row | 21,504,000 | 25,165,824 |

In `full_window`, after ping 2's window had ended, the last packet of each of pings 1 and 2 was resent, so both pings were held and complete at once. In `full_slot_range` the slot's last rows (16,370 to 16,383 of ping 1 sector 1) and first rows (0 to 9 of sector 2) were resent in ping 2 and equal the model, and `STORE_ROWS_BEYOND` stayed 0. Its sync 3 came before the final register read, because the shortest legal period leaves two output periods after the last range sample, so slot 1 had already passed to ping 3.

## Model comparison

The whole run was compared, not a sample. The model made the expected beams of both compared pings in 3 min 38 s (3.9 GB) for `full_window` and 6 min 5 s (4.5 GB) for `full_slot_range`, after its DDC was split into blocks of 8 elements and its beamformer into blocks of 1,000 range samples. Both splits leave the results unchanged, which we checked on the expected beams of five top-level cases, four of them with blocks of 5 elements and 37 range samples.

```
full_window      beams: 0 of 14336000 samples differ from the model
full_window      resent beams: 0 of 1793280 samples differ from the model
full_slot_range  beams: 0 of 16777216 samples differ from the model
full_slot_range  resent beams: 0 of 3072 samples differ from the model
```

Every PPS stamp (36,402 and 39,329 packet headers), every live and resend sequence number, and every link counter (no CRC, code, index or missing sample) were checked as in the short cases.

## What failed

The first two runs ended in `FAIL`, on checks of the harness that did not hold for runs this long. Every check of the image passed.

```
full_window      fault: [1433974.311 us] health registers at the end wrong: TEMPERATURE (valid, one reading, code 36)
full_slot_range  fault: [1646977.653 us] health registers at the end wrong: TEMPERATURE (valid, one reading, code 36)
full_slot_range  fault: [1646985.418 us] slot 1 holds ping 3 in state 1 with mark 0, expected ping 1 complete with mark 16384
```

- The end-of-run health check expected exactly one temperature reading. The health unit reads the DTR after the `clk_dsp` reset and again every 2^27 clocks (1.40 s), so both runs took two readings with the same code (`TEMPERATURE 0x80020024`), as specified. The check now allows one reading more for every 2^27 clocks since the reset.
- The rate report expected the last two pings in the slots. In `full_slot_range` sync 3 came before the read, as above. The check now takes the next ping being written in place of the ping before the last.

By the new rules both runs' recorded values pass (two readings for 137.7 M and 158.1 M cycles, and slot 0 holding ping 2 complete). The changed checks were built and run on `smoke`, and both cases were run again at commit `70a0180` (below).

## Rerun with the changed checks

Both cases were started again at commit `70a0180` with the same commands and the build folder `build/full_rate/top2`, once the load average had fallen to between 18 and 50.

| Case | Verdict | Wall clock | clk_dsp cycles per second |
|---|---|---|---|
| `full_window` | PASS | 3,127 s | 44,022 |
| `full_slot_range` | PASS | 3,560 s | 44,417 |

The rate reports of the reruns (`*.rerun.rates`) equal those of the first runs figure for figure, because the clock offsets and board timing are drawn from the case name. Both health reads gave `TEMPERATURE 0x80020024` again, and `full_slot_range` found slot 1 passed to ping 3 again, both now accepted. At this load a full-length case took about an hour, as planned.

## Not done

- `make full-rate` end to end from a clean clone.
- A whole-ping resend in `full_slot_range`, which resends only the slot's last 14 and first 10 rows.
- A window longer than a slot (range samples from 16,384 on are counted, not stored).
- Threads measured on an idle machine. The threaded builds were measured under a load average of 14 to 18 and the single-thread build under 2.5.
