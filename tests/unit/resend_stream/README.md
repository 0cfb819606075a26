# Resend stream unit testbenches

`run.sh` is the `resend_stream_unit` check. It builds two self-checking testbenches with Icarus and fails unless each one prints its PASS line. We use Icarus here because it keeps x: a select beyond a vector then reads as x, as the Verilog standard and synthesis have it, and not as a neighbouring bit (see the planted faults below). Both benches together run in about 5 s.

## beam_stream_mux

`tb_beam_stream_mux.v` drives the live and store streams from record sources and takes the output with a MAC model that holds `out_ready` low for a share of the clocks. A source holds its byte until it is taken and may leave gaps inside a record. Live bytes have bit 7 clear and store bytes bit 7 set, and the low bits count the source's bytes, so every output byte names its source and its place.

The MAC lowers `beam_tx_ready` inside a record only while its queue is full or its transmit clock is in reset, and the multiplexer cannot tell these apart from any other stall. The stalls inside records stand for a reset of `eth_tx_clk` alone during a record, which is the rare window in which the multiplexer's FIFO fills.

Every clock the bench checks that:

- every byte taken from a source leaves the output once, in order, with its last and abort bits
- records leave whole and one at a time, and no source is taken inside a record of the other
- a store record is never taken in a clock in which a live byte waits at a record boundary
- the output byte holds while `out_ready` is low and is never unknown
- no more than 16 bytes are held
- `out_valid` is low throughout a reset
- `live_ready` and `store_ready` are low throughout a reset

| Step | Drives |
|---|---|
| live records, no stall | four live records back to back |
| store record stalled in the middle | `out_ready` low for 40 clocks from the 20th byte of a 60-byte store record |
| live record stalled in the middle | the same inside a live record |
| aborted live record stalled, then a store record | a live record ending with `live_abort`, with a store record waiting behind it |
| end answer stalled in the middle | a 38-byte store record with `out_ready` low for 25 clocks |
| both sources at an idle boundary | both streams raise valid in the same clock, and the live byte must be taken |
| store record waits through a live record | a store record offered three clocks into a stalled live record |
| live record waits through a store record | a live record offered inside a store record, with a second store record ready at its end |
| both sources ready at the boundary after a live or a store record | the next records of both streams offered in the clock after the last byte |
| both sources ready at the boundary, output full | two records of each kind queued behind a full FIFO |
| reset in a live record, reset in a store record | the sources are reset with the multiplexer, once with the output stalled, and a byte offered at the first edge after the release must be taken |
| reset with the sources running | both sources stay out of reset and offer bytes through a reset of 7 clocks in the middle of their records, and a byte offered in the first clock after the release must be taken |
| random records, gaps and stalls | 600 records of 1 to 90 bytes, one in eight live records aborted |

The first two reset steps reset the sources with the multiplexer, as `host_path` does. The third keeps them running, so a ready that were high in reset would take a byte into a FIFO that is being cleared. With the multiplexer as it was before its FIFO space followed the reset, the ready check failed in all three reset steps (eight clocks, `ready high while the multiplexer is in reset`), because a source still offers its byte in the first clock of the reset.

## resend_output

`tb_resend_output.v` stands in for the resend engine. It writes a packet's rows into buffers 0 and 1 in turn, with the header at the first word and the saturation bit three clocks later, and queues the packet after its last word. It writes a buffer again in the clock after that buffer is handed back, and queues the next end answer in the clock after the previous one is handed back, which is the earliest reuse that the engine may make. Every field and payload word of record `n` is a function of `n`, so the bench rebuilds each resent packet and end answer from the layouts of the interface document.

The bench checks that:

- records leave in queue order, byte for byte, with `tx_last` on their last byte and the resend counter as sequence number, restarted by `enable_rise` and by a reset
- a record starts only if `tx_room_two` was high and `live_busy` low two clocks before its start pulse, since the decision is taken from registers a clock old
- every queued buffer is handed back exactly once, after its record started and no later than the edge that takes its last byte, and so is every end answer
- the start pulses match the kind of record and the end answer's outcome
- no control output is unknown out of reset, and `tx_valid` is low in reset

| Step | Drives |
|---|---|
| packets and end answers, no stall | 12 records, a quarter of them end answers, packets of 1 to 5 rows |
| transmitter stalls, room and live packets come and go | 30 records with `tx_ready` low 60 % of the clocks and `tx_room_two` and `live_busy` toggling |
| ping enable rises between resends | `enable_rise` while the output is idle, then 6 records that must count from 0 |
| reset in the middle of a packet | a reset at byte 300 of a packet, engine reset with it, then a buffer write and header load at the first edge after the release |
| random resends | 150 records with stalls, toggling room and live packets and idle gaps of up to 200 clocks |

## Planted faults

| Row | Fault | Caught as |
|---|---|---|
| M5 | `if (stage_last[4])` in `resend_output.v` | `last byte taken before its buffer was handed back`, then `resends stalled for 40,000 clocks` after two packets and one end answer |
| M6 | `store_ready = pick_store \|\| space` in `beam_stream_mux.v` | `more than 16 bytes held` once the FIFO is full inside a store record. A copy of the bench with `out_ready` always high also catches it, as `store byte taken inside a live record` |

With M6 a store byte is taken and lost in every clock in which the FIFO is full during a store record, and in every clock of a live record in which the store offers a byte. If the lost byte is a record's last, the multiplexer stays in the store record and holds off live packets until the store's next last byte. In `host_path` the first case needs a reset of `eth_tx_clk` during a resent packet or end answer. The second needs a store byte while a live record is open, which the start rule of `resend_output` appears to exclude, because a record started in the clock in which a live group falls due reaches the multiplexer a clock before the live packet's first byte. That timing was worked out from the RTL and was not simulated.

`stage_last` has four bits, so M5 reads a bit that does not exist. The three tools read it differently:

- Icarus gives x, so the `if` never takes its branch. No buffer or end answer is handed back, and the resend engine waits forever once both buffers and the end answer are taken.
- Yosys 0.69 warns that it sets the bit to undef, and `synth_ecp5` of `resend_output` alone ties `buffer_release` and `answer_release` to 0. The netlist hangs in the same way.
- Verilator 5.046 reads bit 4 of a 4-bit vector as bit 0, so the hand-back comes three clocks early. At that point the buffer's last word has already been read, and the same bench built with Verilator (reset step left out, because Verilator does not support disabling a task by name) passes with the fault. This is why the ping store and top-level tests, which run in Verilator, let M5 through.

Verilator lint also reports the faulty line as `SELRANGE`, so `make lint` fails on it as well.
