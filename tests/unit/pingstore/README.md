# Ping store unit testbench

`tb_ping_store.v` drives `store_path` (the ping store with its SDRAM controller) directly: the beam stream, `sync_strobe` with the ping number and PPS stamp, `ping_enable`, and resend entries on the access port. Behind it sit `sdram_io` and the SDRAM model, with the SDRAM clock at 210 degrees. The transmitter side takes records with `tx_ready` and `tx_room_two` that a case can hold low.

`run.py` is the `pingstore_unit` check. It builds the testbench in Verilator, runs every case and checks its log. Every beam word, saturation bit, flag, link bit and remainder is a function of the ping and range sample, so the checker rebuilds each resent packet and end answer byte for byte from the interface document. Any model error, a missing log line or an extra record fails the case.

## Cases

| Case | Drives | Checks |
|---|---|---|
| `claim_with_write_in_flight` | pings of 3, 2 and 2 range samples with beams 4 clocks apart. Ping 2's sync comes while ping 0's last row write is accepted by the controller and not done (the log records it). Ping 2's beams follow once ping 1's rows are written | ping 2, range samples 0 to 2: status 8, complete, mark 2. Ping 2 sector 1 and ping 1 sector 2 resent with their own rows. Ping 0 not held |
| `entry_statuses` | four pings of 12 range samples, entries while ping 3 is written and after | status 4 for a first range sample not a multiple of 5 and a count of 0. Status 8 for a span past 16,384 of the ping being written and for spans past the window of complete pings (state 2, mark 12). Status 5 for a ping overwritten and one never held. Status 6 while written (state 1, mark 7). Status 7 for a fifth entry while the transmitter has no room for two packets. Status 0 with every packet and end answer in acceptance order, a short last packet, and packets held back by `tx_ready` and by `live_busy` |
| `resend_stopped_by_claim` | a resend of ping 0 held by `tx_ready` when ping 2 claims its slot, with a resend of ping 1 queued behind it in the same datagram, then entries after the claim and after the ping enable falls and rises | whole packets of ping 0 only, then an end answer that says stopped with five range samples per packet sent. Ping 1's packets and end answer follow in order. Ping 0, and ping 1 after the enable rises, are not held |
| `reset_during_resend` | a `clk_dsp` reset while two accepted resends wait for the transmitter, an entry in the first clock after the release and another once the controller is ready, then a new ping 0 | nothing is sent for the entries accepted before the reset. Both entries after it get status 5 with data 0. The new ping is resent with the resend counter from 0 |
| `window_past_slot` | one ping of 16,390 range samples, beams 9 clocks apart | range samples 16,375 to 16,383 resent, mark 16,384. A span ending past 16,384 is status 8 with the slot word (complete, mark 16,384). Range samples 0 to 9 hold their own data, not range samples 16,384 to 16,389 |

The claim case takes the place of slow SDRAM bursts in the test plan. The controller fixes the burst length, so the rows are made to arrive faster than the SDRAM takes them instead.

In every case the owner compare that the store registers a clock before a write grant must equal the compare made in the grant clock, or the testbench logs a violation.

In every case a record may start only while `tx_room_two` is high and `live_busy` is low. Both are registered inside, so a start is flagged when the input was against it for the three clocks before.

Every case also watches the packet buffers between the resend engine and the output. A buffer must not be written or queued again before it has been handed back, nothing is handed back that was not queued, and no packet buffer or end answer is still held at the end of the case. When and how the output hands a buffer back is checked on its own in `tests/unit/resend_stream`.

## Planted faults

| Copy | Case | Must be caught as |
|---|---|---|
| `ping_store.v`, a write completion moves the mark of whatever ping holds the slot | `claim_with_write_in_flight` | status 0 where 8 is expected |
| `ping_store.v`, a claim leaves the match bit of a write in flight to its slot | `claim_with_write_in_flight` | status 0 where 8 is expected |
| `ping_store.v`, the owner compare registered before the grant is inverted | `claim_with_write_in_flight` | a violation of the owner compare |
| `resend_output.v`, a resent packet starts with `live_busy` high | `entry_statuses` | a record started against the output rule |
| `resend_output.v`, a resent packet starts with `tx_room_two` low | `entry_statuses` | a record started against the output rule |
| `resend_engine.v`, a packet is filled without waiting for its buffer | `resend_stopped_by_claim` | a packet buffer written before it was handed back |

## Probe outside the beam stream rules

`python3 tests/unit/pingstore/run.py --no-fault probe_beams_right_after_sync` runs the claim case with ping 2's beams right after its sync. It is not part of the check, because the beam stream never does this: a ping's first range sample comes at least `T_lead + M + 2` output periods after its sync. The probe fails. Ping 1's resent packet carries ping 2's rows, because the live writer's row buffer holds a range sample in slot `r mod 8`, and ping 2's range samples 0 and 1 overwrite ping 1's before they are fetched for the SDRAM.
