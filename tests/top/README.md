# Top-level testbench

The testbench runs the real top level, `mbes_top`, in Verilator with a C++ harness. The Verilator top is `tb_top` (`tb_top.v`), which holds `mbes_top` as `dut` with the board's SDRAM and configuration flash inside, as `sdram_model` (clocked by `sdram_clk`) and `spi_flash_model` from `tests/common/`. Every other pin of `mbes_top` is a pin of `tb_top`. The image is built with `-DSIMULATION -DSIM_DIRECT_CLOCKS`, so the harness drives the PLL outputs itself, and it sees the image only through its pins, apart from read-only hooks on the synchronized resets (`hooks.vlt`). The flash model's counters are read through `board_hooks.vlt`. Every case in `tests/cases/top/` configures the image over Ethernet as a host would, runs its pings and events, and compares every beam of the compared pings with the bit-exact model's `expected.bin`. The case format is described in `tests/cases/top/README.md`.

## Running

| Command | Result |
|---|---|
| `tests/top/run_case.sh CASE` | builds if needed, runs one case and ends with `PASS CASE` or `FAIL CASE` |
| `tests/top/run_all.sh` | runs every case in parallel and ends with `N passed, N failed, N listed misses` |
| `tests/top/check_harness.sh` | feeds the testbench bad inputs that must fail, compares its line encoder with the model's, runs the resend checks on made-up lines (`resend_check_test.cpp`), where good sequences must pass and each bad one must be caught, checks that the rate report fails a run too short to see a row refreshed twice and one whose transmit path drops packets, and builds faulty copies of the RTL: sectors 1 and 2 reading each other's steering table, which must fail `smoke` with a beam mismatch (that copy passed the earlier `smoke`, whose sectors shared one table), a sync in the clock of a PPS edge stamped with the old tick count, which must fail `pps_time_stamps`, the flash unit without its golden region check, which must fail `flash_golden_erase_refused` on the flash model's `GOLDEN` error, the aligner ignoring the slot record, which must fail `dr22_late_front_end` on its restart count, a missing run of 8 periods, which must fail `dr23_missed_sync_marker` on LINK_MISSING, a ping store that reads rows without checking the slot's ping number and mark, which must fail `dr3_resend_overtaken`, and one that builds resent headers from the live ping's flags, which must fail `dr18_resend_header_from_slot` |

`CASE` is a folder name under `tests/cases/top` or a path to a case folder. `run_case.sh` passes `--seed N` (other clock offsets and board timing), `--timeout SECONDS`, `--dump FILE` (received beams of the compared pings, in the layout of `expected.bin`) and `--rates FILE` (the rate report of a long run, below) to the testbench. `TOP_CASE_TIME_LIMIT` sets the wall-clock limit of a case (1,800 s by default), `HARNESS_JOBS` the bad inputs that `check_harness.sh` runs at once (6), `JOBS` the parallel cases of `run_all.sh` (the number of cores by default), `TOP_BUILD_DIR` the build folder (`build/top`) and `TOP_THREADS` the threads of a multithreaded build. Note that threads made these cases slower, not faster (run 30).

A case named in `misses.txt` fails for the reason given there. It still runs, `run_all.sh` reports it as `MISS` with that reason and its first faults, and does not count it as failed. A listed case that passes, or a listed name that is not a case, fails the run, so the list has to be kept up to date.

`build.sh` builds once into `build/top/obj` under a lock and rebuilds only when a source file, the testbench or the tools change, so parallel cases share one build. A failed build, a missing or short data file, a config line that does not parse, an event that never ran, a crash, a time-out and a board model's `$fatal` all end in `FAIL`.

Note that the build takes the RTL from the working tree, so in a shared checkout it includes other engineers' uncommitted edits.

## Rates of long runs

`make full-rate` runs the cases of `tests/cases/full_rate/` with `--rates`. Their expected beams are made by the model into `build/full_rate/cases/` first, because they are too large to commit, and the config and stimulus made there must equal the committed ones. After the final checks the testbench measures, from every frame seen on the RGMII transmit pins and the SDRAM model's word counters at each frame's start:

- for each compared ping, from the start of its first live packet to the start of the first packet of its last range group, the live beam payload, the live frames with a 12-byte gap each, and all frames;
- for the longest burst of resent packets (ending where none is sent for 1 ms), the resent payload, the live payload beside it and the SDRAM reads and writes;
- the ping store's rows written and beyond the slot, `STORE_STATUS`, both slot entries and `SDRAM_TIMING` through the register port, and the SDRAM model's longest row refresh interval.

It writes one `name value unit` line per figure and fails the case unless:

| Figure | Limit |
|---|---|
| Live beam payload per compared ping | 4 x 64 x 30,000 x 32 = 245.760 Mb/s within 0.1 % |
| Live frames with the minimum gap | 245.760 x 1,378 / 1,280 = 264.576 Mb/s within 0.1 % |
| Live packets in the span | 4 per range group |
| SDRAM writes over the same span | 245.760 Mb/s within 0.1 % (one 1,024-byte row per output period) |
| `STORE_ROWS_WRITTEN`, `STORE_ROWS_BEYOND` | pings x min(window, 16,384), pings x the rest |
| `STORE_STATUS` | power-up done, no word fetched late, no row lost |
| Slots at the end | the last ping complete with mark min(window, 16,384), and the other slot either the ping before it, also complete, or the next ping being written, whose sync can come before the final read in the shortest legal period |
| Longest row refresh interval | at most 64 ms, with at least one row refreshed twice |
| SDRAM words written | 512 per row written |

A resent packet on the line can delay the first or last packet of a span by up to one packet time (about 20 us), which is under 0.005 % of a full-length span but 0.3 % of a short case's, so the rate limits only suit long runs.

## Time wheel

Every stimulus is a source with its next event time in picoseconds. The harness takes the earliest time, applies every change due then and evaluates the model only if a clock edge was among them. Data that change between clock edges (lane bits, RXD, RX_CTL) are set without an evaluation, because nothing in the image samples them before the next edge.

| Pins | Timing |
|---|---|
| `sim_clk_dsp`, `ref_clk_24m` | 96 MHz edge k at floor(k × 15625 / 3) ps, `ref_clk_24m` toggling with every fourth edge, so the two are exactly 4 to 1 and phase-locked |
| `sim_sdram_clk_shifted` | `sim_clk_dsp` inverted (180 degrees) |
| `sim_eth_tx_clk`, `sim_eth_txc_clk`, `eth_clk_25m` | 125 MHz and the same 2 ns later, 25 MHz on every fifth cycle, with a crystal offset drawn per case within ±80 ppm |
| `rgmii_rxc` | 125 MHz with the PHY's own offset within ±80 ppm |
| `fe_x_clk` | 192 MHz, derived by each front end from the sample clock it receives |

The offsets and board timings are drawn from the case name and `--seed`, and every run prints them.

## Front-end model

One model per board watches `fe_x_sclk` and `fe_x_sync` and drives `fe_x_clk`, `fe_x_lane0` and `fe_x_lane1`.

- Sync: the line is sampled a quarter sample period after each edge of the sample clock. A bit is valid only with a mid-period transition, and a marker needs four valid 0 bits and then four 1 bits. The sample taken at the next rising edge gets index 0. A sync whose index does not follow `P - 1` is reported.
- Samples: one per rising edge of the sample clock, `sat16(table[e][g mod T] + noise_e(g))` with `g = p × P + q` and the case's xorshift noise, and zeros before the first sync of the run.
- Frames: exactly the specification's lane frame, 8b/10b with running disparity from negative, bit a first. Frame n starts a fixed latency after sample edge n plus a sinusoidal wander and ends where frame n + 1 starts, so the 320 bits of a frame are spread evenly over one period of the received sample clock and the link clock is frequency-locked to it on average. Lane bits change halfway between forwarded clock edges.
- Board timing: latencies of about 1.10, 1.85, 1.40 and 2.45 sample periods (±0.05) for boards A to D, like unequal cables, and a wander of 200 to 400 ps over 1.5 to 3 ms. The flags character carries bit 0 and a board's own status in bits 7 to 1.
- Lock: the model locks after 16 sample clock periods within 1 % of 833.3 ns. A gap in the sample clock (a `clk_dsp` reset) stops its frames and forwarded clock, and it locks again when the clock returns.
- `late` adds whole sample periods to a board's latency from power-up. The frames stay clean and in order, and the forwarded clock starts with the first of them.
- `missed_marker` makes the board ignore one marker. The harness still counts the ping, so events and samples follow the true ping, but the frames carry the old ping's index plus the samples since the missed marker until the next marker restarts it at 0.
- `crc_error` flips one bit of the CRC of that lane's frame. `link_stop` holds the forwarded clock and both lanes low for the frames from index Q on, keeps sampling meanwhile, and resumes with the next frame and the running disparity reset to negative.
- `wrong_index` sends another index with a CRC that matches it, `bit_flip` flips a bit of a character after the CRC is computed, and `code_error` puts K28.0 or an invalid code in place of a character. The invalid code is 0101000111 or 1010111000 (abcdei fghj), which leave the running disparity positive and negative by the sub-block rule whatever it was before. The first that makes no comma out of place in the frame is sent, and the encoder carries on from its disparity, so it is the frame's only code error. If neither fits, the case fails.
- `count_jump` adds its step to the index sent, until the next marker.
- A frame fault at index -1 of ping P goes into the frame just before that sync. The frame of sample n is built at rise n and queued at rise n + 1, and a marker decoded between the two gives sample n + 1 index 0, so the fault is put in at rise n + 1, before the frame is queued. Before the first sync that frame carries the front end's free count, and the board notes the index that it faulted.
- `clock_stop` and `restart_stop` hold the forwarded clock and both lanes low for a number of `clk_dsp` clocks. The serializer keeps time and running disparity meanwhile, so the bits in a stop are lost, and after a stop of whole sample periods the lanes carry on at the same bit of a frame.
- After `reset dsp CLOCKS` the front ends keep their lock through the gap in the sample clock, and a frame under way is spread over the longer period. They keep their count and flag bit 0, and send zeros until the next marker.

## PHY and host model

The PHY sends each frame with 7 preamble bytes, the SFD and the FCS, at least 12 idle cycles apart, the low nibble with RX_CTL = DV before the rising edge of RXC and the high nibble before the falling edge, each centred between the edges as in delay mode. It samples TX_CTL and TXD at both edges of `rgmii_txc` and takes TX_EN from the rising edge and TX_ER from the XOR of the two.

Every frame sent by the image must have the preamble and SFD, a good FCS, at least 64 bytes, 12 idle cycles before it, and correct Ethernet, IPv4 (checksum, lengths, no fragments) and UDP (length, checksum if present) fields and addresses. A frame cut short is allowed only during a reset that can cut it. The host then checks:

- ARP and ICMP echo replies, field by field.
- Control replies against the host part of the interface document: the request's 8 header bytes, datagram status, and a status and 4 data bytes per entry. A reply to a sequence number never sent, or more replies than transmissions, fail.
- Live beam packets (resent ones are described under Resends): magic, version, sector, range count (5, or fewer in the last packet of a window that is not a multiple of 5), beam count, reserved word, PPS seconds and ticks equal to the PPS timer model below, transmit offset remainder `t_tx − 3200 × floor((t_tx + 1600) / 3200)` of the ping's own committed set, links out only with the invalid flag, ping number equal to the front ends' ping or the one before and never going back, sequence numbers from 0 after the ping enable and without gaps, first range samples 0, 5, 10 and so on per ping and sector (a gap in either is allowed only during a reset, an `overflow` event or up to 400 µs after a `pll_b_loss`, and only as whole packets), and ping-level flags (bits 0, 3, 4, 5 and 6) never cleared within a ping.
- Every beam word of every compared ping against `expected.bin`, and the flags of the last packet of each ping and sector against the case's `expect_flags` and `expect_links_out` lines.

The host can also send control datagrams from four further source addresses, which differ from its own in the UDP port, the IP address, the MAC address, and all three. They number their datagrams from 2^28 times their index, so no sequence number is shared, and each reply must reach the address that sent its request. Beam packets, end answers and echo replies must go to the configured host only.

A control datagram that gets no reply within 300 µs is sent again with the same sequence number, up to five times. Outside a reset this is a failure. On request the PHY loses one reply frame of a given sequence number, which the host never sees but which counts as answered. Every 500 µs of the run the host reads `STATUS` and `PING_NUMBER`, so the register port is checked throughout link loss and restarts, and `PING_NUMBER` must be within one of the front ends' ping.

## Resends

A `resend` event sends one opcode 3 datagram with its entries, through the same retry path as register datagrams, and checks the reply at once. Each entry's status and slot word must obey the ping store part of the interface document (status 4 and 5 with a zero word, status 6 with a slot being written and the span past the mark, status 8 with the span past 16,384 or a complete slot and the span past the mark, status 0 and 7 with the span below it, bits 29 to 15 zero) and must equal the case's `expect_entry` line. Accepted entries join a queue in acceptance order.

Resent packets (flag bit 1) and end answers (from port 0x4D43 to the beam port) are kept with their arrival times. On arrival a resent packet must have a whole header, a first range sample on a packet boundary, truncated clear, the transmit offset remainder of its ping's own committed set, and PPS seconds and ticks equal to the PPS timer model, as a live packet's. Its resend counter must start at 0 after the ping enable and run without gaps. Its words are compared with the expected beams of the ping that it names, so every accepted entry must name a compared ping. An end answer must give the resend counter of the next resent packet.

At the end of the run every epoch's resent packets and end answers, in arrival order, must be the accepted entries' packets in acceptance order, each entry's packets from its first range sample in steps of 5 with a short last packet, and then its end answer. The end answer must name the entry's datagram sequence number, index, ping, sector, first range sample and count. A done entry has sent its count and every packet of its span. A stopped entry has sent a multiple of 5 range samples, exactly five per packet received, and less than its count. The outcome must be the one that the case expects.

Each resent header is checked against the live packets of its ping in the same epoch:

- PPS seconds and ticks equal the live packets' stamp of that ping.
- Flag bit 7 equals that of the live packet of the same group.
- For a ping that was complete when its entry was checked, flag bits 0 and 3 to 6 and the links-out mask equal those of the ping's last live packet. For a ping being written, they hold at least the live group's bits and at most the last packet's.

The transmit loss rule counts resends as well. The live and resend sequence numbers missing at the host, plus end answers lost to a transmit reset, must equal the growth of `TX_DROPPED` plus `TX_LOST`. `TX_PACKETS` counts live packets only, so its growth lies between the live packets received and those plus the growth of `TX_LOST`.

Three events probe the repeat rule, each sending its datagrams once and in one go, so no status poll comes between them. `resend_late_repeat` and `two_hosts` follow a `resend` with no datagram between and take its sequence number as N. The datagrams, in order:

| Event | Datagrams | Checked |
|---|---|---|
| `resend_late_repeat read` | read of `ID` N + 1, resend N, read N + 1 | N + 1 executed, N answered with the 9-byte status 6 reply, N + 1 again equal to its first reply byte for byte |
| `resend_late_repeat poll` | poll N + 1, resend N | N + 1 executed, N answered with status 6 |
| `two_hosts` | host 1's poll M, resend N, M, read N + 1 | M executed, N status 6, M again equal to its first reply, N + 1 executed |
| `host_table_eviction` | read N, a read from each of hosts 1 to 4, read N, N - 1,023, N - 1,024, N - 1,024 | every read executed except N - 1,023 (status 6) and the last, which equals the one before byte for byte |

The end-of-run resend check then shows that a resend answered with status 6 sent no second set of packets or end answers.

A run ends only once every accepted entry that expects an end answer has one and every event has run. A `clk_dsp` reset starts a new epoch. Resent packets and end answers that arrive between the reset and the next ping enable are counted apart and are allowed only while the reset excuses losses.

## Scenario

1. `reset_n` low, both PLL locks set after 2 µs, `reset_n` released 1 µs later. In a case with `phy_reset` the host then waits for `phy_reset_n` to rise.
2. ARP and echo, `ID` and `VERSION`, an unmapped read (0xDEADBEEF, status 2) and a write to `ID` (status 2).
3. Beam destination (a unicast host MAC and port 50,000), then the same datagram again, which must be answered from the stored reply.
4. `ALIGN_LATENCY`, the spare set and the steering table in eight datagrams of 64 writes, with read-back of the spare set and of every 37th table word.
5. `STATUS` polled until all four links are locked, `COMMIT` = 0, read back, then `CONTROL` = 1.
6. The pings run, events fire when board A reaches their ping and index, and the run ends once the last packet of every sector of the last ping has arrived.
7. All counters are read in one datagram and checked (below).

Events run once each, in file order. A `reset dsp` restarts the scenario from step 2, and the pings and events after it count in the restarted run.

## PHY reset pin

Without a `phy_reset` line the harness ignores `phy_reset_n`, and the PHY model sends and receives whatever the pin does, so no case has to wait for the PHY. `phy_reset CLOCKS WIDTH_US` checks the pin from the first evaluation:

| Check | Rule |
|---|---|
| power-up | low at the first evaluation |
| release | the first rise comes `CLOCKS` `clk_dsp` edges after the edge on which the `rst_dsp` hook first falls, within 2 edges, and at least `WIDTH_US` after time 0. A rise before that release fails, as does a run in which the pin never rises |
| afterwards | never low again to the end of the run, through `pll_b_loss` events and `reset dsp` |

Each fall is a fault with its time, and the run prints how long the pin stayed low. The release is taken from the hook, so the check needs `TB_HOOKS`.

## PPS time stamps

The `pps` directive drives the PPS pin. The harness keeps a model of the PPS timer that predicts the stamp of every sync from what it sees at the pins: the PPS and `reset_n` pins that it drives, and each sync as board A's front end decodes its marker at the sample clock pin. The latencies come from the specification and are stated once, in `pps.h`. `check_latencies.py` compares each with the specification's text, and `check_harness.sh` runs it on the real header and on one with a reset latency an edge short, which must fail.

| Latency | Edges | Specification |
|---|---|---|
| PPS pin synchronizer | 2 | Clock domains and resets |
| PPS timer's own register | 1 | host part of the interface, `pps` |
| `reset_n` synchronizer, the host path's copy, the timer's copy | 3 each | Clock domains and resets, host part of the interface, `rst` |
| sample clock output register | 1 | pin part of the interface, `sample_clock` |

A PPS rise before `clk_dsp` edge E0 counts at edge E0 + 3, where the seconds count steps and the tick count becomes 1. Without a counted rise since the reset, the tick count is 1 at the timer's first edge, 9 edges after the first edge that sees `reset_n` high, and a rise whose level reaches the timer's register by that edge is not counted. The sync strobe and the sample clock level rise in the same clock, and the pin follows one clock later, so the stamp is latched at the edge on which board A sees the sample clock pin rise with a marker decoded. Its ticks are those before that edge, or tick 0 of the new second when a rise counts at that same edge. The ping is board A's count of syncs since the last `clk_dsp` reset, which the image's ping number follows. The seconds and ticks of every beam packet's header are checked against the stamp of the packet's own ping, also in cases without PPS, and the netlist run makes the same checks.

`pps_at_sync` uses the fixed ping period to place a rise so that it counts in the clock of the next sync. The harness fails if that stamp does not come out with tick 0.

## Resets and first-cycle accesses

Every reset is caused the way the hardware causes it. The end of a reset is taken from read-only hooks on the synchronized reset nets of `mbes_top` (`rst_dsp`, `rst_eth_rx`, `rst_eth_tx`, `link_rst`), made public by `hooks.vlt` and reached through `tb_top.dut`. Nothing is forced through them. Without them (`TB_HOOKS` undefined, as for the netlist run in `tests/netlist/`) a reset case fails.

| Domain | Cause | Mid-traffic | First access |
|---|---|---|---|
| `clk_dsp` | `reset_n` low for 5 µs, or for the clocks that `reset dsp CLOCKS` gives | beam packets and a 64-entry datagram on the line | a read of `ID`, `FLASH_STATUS`, `PLL_B_LOSSES` and `TEMPERATURE` whose first byte is on RXD at the first RXC edge after `rst_dsp` and `rst_eth_rx` have both ended. The first frame sent afterwards must be whole |
| link k | `CONTROL` bits 7:4 (restart) | the front end keeps sending | the front end sends in the first link clock. The link must relock within 1 ms. `LINK_RESTARTS` of that board grows by one per reset, and of no other board |
| `eth_rx_clk` | RXC stopped for 4 µs after a falling edge | a 64-entry datagram cut on the line | the same read at the first RXC edge after `rst_eth_rx` ends, then the cut datagram again with its own sequence number |
| `eth_tx_clk` | `sim_pll_b_locked` low for 2 µs while a frame is on TXD | beam packets | the same read at once. The first frame after the reset must be whole |
| (link k) | `link_stop` and `clock_stop` events stop the forwarded clock | | |
| (link k) | `restart_stop`: `CONTROL` bits 7:4, then the forwarded clock stopped from a number of clocks after `link_rst` asserts | the front end keeps sending until the stop | the link must relock within 1 ms of the clock's return |

The datagram on the line during a reset rewrites the beam destination with its own values, so it cannot change the spare set or flag a ping. A first-cycle access must be answered, or refused cleanly and answered when sent again, with status 0 for every entry. After a `clk_dsp` reset `FLASH_STATUS` and `PLL_B_LOSSES` must read 0. The run prints which it was and how many nanoseconds after the reset the first byte was taken.

The health and flash unit is in `clk_dsp`. While `rst_dsp` is high the flash model must see no new transaction, and `programn_out` must stay high in every case. A `clk_dsp` reset may cut a flash command at any bit, so the harness sets the model's `cut_allowed` from the moment it pulls `reset_n` low until the reset has ended. A command cut then is dropped, or run if it was cut at a byte boundary, as the device does, and any half command after the reset stops the run.

`backpressure CYCLES` stops both transmit clocks for that many cycles, starting between frames, so the transmit FIFO fills while the PHY sees an idle line. No beam packet may be lost.

`overflow CYCLES` stops them in the same way for longer than the 4 KB beam FIFO can cover (three packets of 1,326 bytes). No status poll runs while the clocks are stopped, because its reply could not leave. Sequence gaps and skipped range samples are allowed from the stop until 400 µs after it ends, torn frames are not, and at least one packet must be dropped in the run.

`pll_b_loss NANOSECONDS` is a transmit reset of a given length. The harness waits for a frame on TXD, puts a 64-entry datagram that rewrites the beam destination on RXD and pulls `sim_pll_b_locked` low for that time, stepping the model edge by edge so that even a loss of a few clocks has its exact length. `rst_eth_tx` must assert during the loss and `rst_dsp` and `rst_eth_rx` must not. The first-cycle read follows the end of the reset, and the datagram must be answered with status 0, from its stored reply if it is sent again after 300 µs without one. The beam FIFO takes nothing while the transmit side is in reset, so a long loss also drops whole packets, which count in `TX_DROPPED`. A gap is seen only when the next packet arrives, up to a range group after the reset, so sequence gaps are allowed until 400 µs after it ends.

## Committed set events

| Event | Action | Checked |
|---|---|---|
| `table_load_during_sync` | the mirrored table in eight datagrams across sync P+1, then `COMMIT` = P+1 and `COMMIT` = P+2 | the commit for the running ping is refused, the other accepted |
| `repeated_commit` | the mirrored table, then `COMMIT` = P+1 sent 180 samples before sync P+1. The PHY loses the reply, and the host sends the same datagram 300 µs later, after the sync | the repeat's reply equals the lost one byte for byte and accepts the commit, so the repeat was not executed again. Afterwards `COMMIT` bits 31:30 read 00 |
| `table_half_load` | datagrams 0 to 3 of the table not in use (the plain one after a mirrored commit), all before sync P+1, and no commit | `COMMIT` bits 31:30 read 01 |
| `window_limit` | `WINDOW` = 16,384, 16,385, the case's window and 65,535 in four datagrams, each read back, then `COMMIT` = P+2 | the two values above 16,384 refused with entry status 4 and the value before them kept, the others accepted |
| `stale_commit` | the datagram of the last `repeated_commit` once more, with its sequence number, after other datagrams of the same host | it is a repeat whose reply is no longer stored, so it is not executed and gets the 9-byte reply with datagram status 6. `COMMIT` bits 31:30 read 01 |
| `settings S TICKS M SHIFT` | `TX_OFFSET[S]`, `BASE_LAG` and `SHIFT[S]` in one datagram, read back, then `COMMIT` = P+2, all before sync P+1 | every write accepted and read back as written |

The beams and flags that follow from these events are checked through `expected.bin` and the `expect_flags` lines.

## Flash and health events

The flash model in `tb_top` starts erased, except that the golden region 0x000000 to 0x3FFFFF holds the model's pattern, and its program and erase take 20 µs and 60 µs. Its counters are read through `board_hooks.vlt`. A flash command is one write of `FLASH_COMMAND`, after which the host reads `FLASH_STATUS` every 10 µs until busy falls and checks the result. Page data are a hash of the flash address and the word index. `SECTOR` is a 64 KB sector number, so sector 71 starts at 0x470000.

| Event | Action | Checked |
|---|---|---|
| `flash_program SECTOR PAGES` | erase the sector, sending the erase datagram a second time with the same sequence number while the erase runs, then for each page write the page buffer in one datagram and program it, then read each page and the next one back | the repeat answered with the first reply byte for byte (an execution would be refused as busy), results 1, every word read back, the page after them erased, `FLASH_COMMAND` the last command, and the model's page program and erase counts |
| `flash_golden SECTOR` | one datagram with an erase of the golden sector and a program of its last page, then `IDENTIFY` and a read of that page | both entries refused with status 3, `FLASH_PROTECT_REFUSALS` grown by 2, no transaction at the model, `FLASH_ID` 0xEF4018, the page equal to the golden pattern |
| `flash_program_start SECTOR` | the page buffer and a program of the sector's first page, and the event ends once the model has taken 64 data bytes | the command accepted. A `reset dsp` at the same point follows it |
| `flash_recover SECTOR` | after a reset has cut the program, `STATUS` commands until WIP reads clear, then the program again without writing the page buffer, and a read of the page | the page complete, which also shows that the page buffer kept its contents through the reset |
| `health` | a read of the health registers | below |

The health registers are also read at the end of every run. `TEMPERATURE` must be valid with one reading after the `clk_dsp` reset and one more for every 2^27 clocks since (one in every case of `tests/cases/top/`), no time-out and code 36, the DTR model's code at its default 25 degrees, and `TEMPERATURE_MAX` must be valid with the same code. `PLL_B_LOSSES` must equal the transmit resets since the last `clk_dsp` reset, because a transmit reset is a PLL B lock loss. `STATUS` bits 10:9 must be set, `FLASH_STATUS` must not be busy, `FLASH_PROTECT_REFUSALS` must equal the refusals of `flash_golden` events since the last `clk_dsp` reset, and `REBOOT` must read 0.

## Checks at the end of a run

| Check | Rule |
|---|---|
| `STATUS` | bits 10:0 all set, apart from the in-use bit of a `late` board, which is out of use again by the end of every ping |
| `LINK_FE_STATUS[k]` | the flags character sent on both lanes |
| `LINK_RESTARTS[k]` | grown since the ping enable by exactly the `link_stop`, `clock_stop`, `restart_stop`, `reset link<k>` and `missed_marker` events of board k, plus one per ping for a `late` board |
| `LINK_CRC_ERRORS[k]`, `LINK_MISSING[k]` | the case's CRC errors on board k, and 12 missing samples for each plus 384 for each missed marker or ping of a `late` board, when board k is not stopped or reset. Zero missing samples in every other ping is the DR-1 check |
| `LINK_CODE_ERRORS[k]`, `LINK_INDEX_ERRORS[k]` | zero when board k is not stopped or reset |
| any of these | the case's `expect_counter` line for that board and counter, in place of the rule above |
| `REQUANT_SATURATIONS[s]` | non-zero exactly when a packet of sector s had flag bit 7 |
| `DDC_SATURATIONS`, `LAG_CLAMPS` | total non-zero exactly when a packet had flag bit 5 or 6 |
| `TX_DROPPED`, `TX_LOST` | the live sequence numbers missing at the host equal the growth of `TX_DROPPED` plus `TX_LOST` since the ping enable exactly. `TX_LOST` grows only with a transmit reset, and `TX_DROPPED` must grow in a case with `overflow` events, may grow in one with a `pll_b_loss` and must not grow otherwise |
| `TX_PACKETS` | packets handed to the MAC, so its growth is at least the beam packets received and at most those plus the growth of `TX_LOST` |
| `RX_DATAGRAMS` | the replies received since the last `clk_dsp` reset plus the final read itself, so no datagram was replayed or torn into an extra one. With a transmit reset, at least that and at most the datagrams sent |
| `RX_FCS_ERRORS`, `RX_DROPPED` | zero with no receive or `clk_dsp` reset |
| packets | every ping of the run complete in every sector, counting the packets that the host saw missing within a stream. A transmit reset may lose packets of a ping that is not compared. The beam words compared are those of every packet that arrived |

## Not modelled

- The SDRAM model is cycle-based on `sdram_clk`, so the SDRAM's own input and output timing is not checked here. The harness drives `sim_sdram_clk_shifted` as `sim_clk_dsp` inverted (180 degrees), while PLL A places it at 210 degrees. Both put the SDRAM's clock edge between two `clk_dsp` edges, so the cycle-based model sees the same order of events.
- The slot claim while a row write is in flight (DR-21) cannot happen at the top level and is left to the ping store's unit case.
- MDIO, the LEDs and the spare pins are not checked. The reboot sequence that drives `programn_out` is covered by the flash unit test only, because the harness does not model a reconfiguration.
- The flash model is zero-delay. SCK timing against the flash data sheet is not checked, only the order of edges.
- The lane data eye and RGMII setup and hold times are not modelled, because the model is evaluated only at clock edges. The DELAYF taps add no delay in simulation, so `LINK_DELAY` is only written.
- The front end sends no lock pattern of its own after a stop. It resumes with ordinary frames and a fresh running disparity, since the specification defines no other lock sequence.
- The PHY runs at 1 Gb/s only, with no in-band status, and sends no frame with a bad FCS or an error.
- The PHY model does not reset with `phy_reset_n`. It keeps its link and RXC while the pin is low, so a fall of the pin is only reported.
- Back-pressure stops the transmit PLL outputs, which the hardware never does. It stands in for a transmit path that is busy.

## Speed

Measured on this machine with all cases at once on 15 cores, each case on one core:

| Run | Result |
|---|---|
| one case alone | about 117,000 `clk_dsp` cycles per second |
| `smoke`, 2 pings of 200 output periods | 1.27 million cycles, 11 s |
| a four-ping case of 300 output periods | 3.83 million cycles, 33 s alone |
| `dr2_reset_links`, 7 pings of 300 output periods | 6.71 million cycles, 79 s beside four other cases |
| `run_all.sh`, 17 cases | 96 s to 112 s, depending on the other load on the machine |
| `dr22_late_front_end`, 4 pings of 304 output periods | 3.87 million cycles, 56 s beside one other case |
| `JOBS=4 run_all.sh`, 20 cases | 9 min 14 s, with a load average of 17 to 30 on the machine |
| `run_all.sh`, 33 cases with the ping store and the SDRAM model, `JOBS=4` on a machine shared with other work (commit `8c84e1f`) | about 14 minutes, 29,000 to 82,000 cycles per second per case. The resend cases took 47 s to 66 s each, `resend_reset_dsp` 99 s |

With the flash and health cases, `make test JOBS=3` ran the 22 cases three at a time in 543 s while the machine carried other work, at 33,000 to 69,000 cycles per second per case. The four flash and health cases took 19 s to 26 s each (1.27 to 1.37 million cycles), and a full run of all cases on 15 cores was not measured again.

The four `dr28_*` cases, `window_limit`, `resend_past_stored_range`, `link_stop_after_sync` and `link_restart_before_sync` took 302 s to 453 s each at commit `e5b89e2`, run four at a time with `run_case.sh` on a machine at full load, at 6,600 to 8,600 cycles per second per case. `run_all.sh` was not run as a whole with them.

The seven link index and lock cases (`link_index_after_start` to `link_lock_weight`, 2 pings of 200 output periods, 1.27 million cycles and 1.44 million with the restarted run) took 92 s to 110 s each at commit `c7857d1`, run four at a time with `run_case.sh` on a machine carrying other work, at 12,500 to 13,800 cycles per second.

The four cases from `link_zero_after_sync` to `link_bad_zeros_weight` (1.27 million cycles each) took 83 s to 95 s each at commit `035fdfb`, run four at a time with `run_case.sh` together with the other link cases, `smoke`, `dr6_crc_errors`, `dr22_late_front_end`, `dr23_missed_sync_marker` and the two `dr29_*` cases. All 19 passed, in 78 s to 260 s each.

`link_zero_before_first_sync` (2 pings of 36 output periods, 290,000 cycles) took 13.6 s alone at commit `a4f469d` and passed, and so did seeds 1 to 3, run three at a time in 12 s each. On the link RTL of commit `cc0053f` it failed in 17.5 s.

`phy_reset_pin` simulates 33.1 ms (3.17 million cycles), of which the first 10.93 ms wait for the PHY's release. It took 249 s beside another case and a place and route, on a machine shared with other work (load average 9 to 15).

The resend cases also give the ping store's resend rate (commit `8c84e1f`). In `resend_against_live_full_rate` the 160 packets of ping 1 took 3.21 ms beside ping 2's live beams, about 20 us a packet. In `dr3_resend_overtaken`, after ping 2's window, 40 packets took 0.60 ms, about 15 us a packet against 11.2 us of line time, and sync 3 stopped the second entry after 55 range samples.
