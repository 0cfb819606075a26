=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by reading the plan against the requirements. Each row below has a failing case that can be shown, the fix that went into the specification, and the test or run that covers it. Rows from DR-13 on were found after the first review. The coverage column says what has run so far. A test listed as planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the read index at the canonical index minus ``L``, the first ``L`` reads after a sync ask for indices 65,528 to 65,535 while the buffer holds the old ping's last indices. They agree only when the ping length is a multiple of 128, so a 24,000-sample ping has 768 stale reads per ping.
     - serious
     - The read index is the canonical index delayed by ``L`` samples and restarts ``L`` samples after the sync. LO and decimation phase run free.
     - link unit test (ping lengths not multiples of 128); top-level cases ``dr1_period_300`` and ``dr1_period_292``
   * - DR-2
     - A receive FIFO whose write side alone is reset shows 724 entries to the reader, which replays old register writes and resend requests. A transmit FIFO reset on the read side resends old packet bytes.
     - serious
     - A crossing is cleared as a whole when either side resets, both ports stay not ready until both sides are out of reset, received datagrams enter only after the FCS check, and a ``clk_dsp`` reset restarts the links.
     - Ethernet unit test (each reset alone in mid-frame); top-level cases ``dr2_reset_*``
   * - DR-3
     - A resend of ping n-1 accepted just before sync n+1 takes 117 ms for one sector, while ping n+1 overwrites the slot at 30 rows per ms, so about 680 packets of ping n+1 go out labelled n-1.
     - serious
     - Slot ping number and written-row mark are checked for every row in the SDRAM arbiter, and an overtaken resend stops and is reported.
     - Murphi models of the resend protocol; top-level cases ``dr3_resend_overtaken`` and ``dr3_resend_after_claim``; a ping store copy without the per-row check fails ``dr3_resend_overtaken`` (``top_harness``)
   * - DR-4
     - A link that fails 0.2 ms before sync n+1 and relocks 0.5 ms after it leaves ping n+1 formed from 72 of 96 elements with no flag.
     - serious
     - Every ping whose samples, filter history included, contain a link out of use is flagged invalid.
     - beam unit test (flag timing); top-level case ``dr4_loss_before_sync``. A loss after ping n's last range sample leaves ping n valid, because none of its samples are affected; the case therefore loses the link inside ping 1's window
   * - DR-5
     - The DDC memories were sized by storage. Each lane moves 174 bits of CIC state each way per clock, which needs 5 EBRs in 512 × 36 mode per lane.
     - serious
     - CIC order 3, memories sized by bits per clock, arithmetic in the specification.
     - model report EBR count; DDC out-of-context run (10 EBRs and 12 multipliers per sector, with a block form of the CIC); full-device utilization in the run records
   * - DR-6
     - The CRC arrives about 60 link clocks after a frame's first sample is written, so a corrupt frame was read as good data without a flag.
     - serious
     - CRC-good bit per slot and lane. A failed frame reads as missing, zero-filled, counted and flagged.
     - link unit test; top-level case ``dr6_crc_errors``
   * - DR-7
     - The DDC output clips at about -14.7 dBFS for an in-band tone.
     - minor
     - Saturate and count at the DDC output and state the level.
     - model report clip level; DDC unit test; top-level case ``dr7_tone_above_clip``
   * - DR-8
     - Phase steering of a beam whose delay spread exceeds one output sample loses up to about 1.65 dB at the band edge.
     - minor
     - The ripple requirement is shown at the DDC output and the model reports the band-edge loss of steered beams.
     - model report: 1.81 dB at 60 degrees, 1.64 dB at 75 degrees, and the worst, 2.16 dB, near 19 degrees
   * - DR-9
     - At 9.1 LSB rms rounding adds 0.1006 % of the noise power.
     - minor
     - 9.13 LSB rms at every requantization point.
     - model report, per-point noise table
   * - DR-10
     - A ping sync during a multi-datagram table load mixes two pings' steering values.
     - minor
     - Swap only a set committed for that ping. Otherwise keep the current set and flag the ping.
     - beam unit test; top-level case ``dr10_sync_during_load``
   * - DR-11
     - CLKDIVF L0 and R0 take only ECLK0 and L1 and R1 only ECLK1.
     - minor
     - The two boards of a side use different ECLK indices. nextpnr gives the first edge clock of every bank index 0, so with one board per bank both dividers of a side land on one CLKDIVF and packing fails. Boards A and B therefore receive in bank 7 and C and D in bank 2, one edge clock each, while B's and D's outputs stay in banks 6 and 3.
     - pinout check (case ``boards_in_separate_banks``); I/O-only place and route; full-device runs
   * - DR-12
     - An unregistered EBR read (4.8 ns on grade 7) feeding logic misses the out-of-context margin.
     - minor
     - A register after every EBR read, with no logic between. Yosys maps inferred block RAM with its output register off, so that register is a fabric flip-flop and the 4.8 ns clock-to-out still lies on the path. The Ethernet crossing FIFOs, whose EBR read limited ``eth_tx_clk``, now read through an instantiated DP16KD with its output register on (``ebr_dual_port``). The other block RAMs keep the fabric register, because no clock is limited by them.
     - out-of-context timing of each unit; the Ethernet unit test checks the output register of every DP16KD in the unit's netlist; partly met, listed in the known issues
   * - DR-13
     - The alignment buffer is addressed by ``index mod 32``. The index restarts at a sync, so with a ping length ``P`` where ``(P - L) mod 32`` lies between ``32 - L`` and ``32 - latency``, the new ping's first frames overwrite old-ping words before they are read. With ``L = 12`` and ``P mod 32 = 8`` the tag check cannot see it when ``P - 8`` is a multiple of 128.
     - serious
     - Sync periods fall on multiples of 160 samples, so ``P mod 32 = 0`` and the old and new slots never meet while both are live. The ping period register is in output periods and must be a multiple of 4.
     - link unit test; top-level cases ``dr1_*``
   * - DR-14
     - The ping sync pair is AC-coupled and idle between pings, at least 0.467 s apart. It drifts to 0 V differential and noise makes false edges, so a board restarts its index in mid-ping or misses a sync.
     - serious
     - The sync pair carries a continuous Manchester code at one bit per sample period, with four 1 bits marking a ping. A single noise edge cannot make or hide a marker.
     - beam unit test (sync waveform); top-level front-end model decodes the code
   * - DR-15
     - A link that relocks after the next sync costs a third ping. The FIR reaches 0.3 to 0.5 ms back, so a sector that transmits at the sync reads filter history from before the link was used again.
     - serious
     - The sync leads the first transmit by the transmit lead ``T_lead``, at least the filter history plus the largest steering delay, so every ping's history lies after its own sync plus ``L``.
     - model report (minimum ``T_lead`` 13 output periods for the largest steering delay of 2); top-level case ``dr15_relock_after_sync``
   * - DR-16
     - A repeated commit whose reply was lost marks a half-loaded spare table as committed, and it goes live at the next sync without a flag.
     - serious
     - The commit write names the ping it is for and is refused once that ping has started. A repeated sequence number is answered with the stored reply and not executed again.
     - host unit test; top-level case ``dr16_repeated_commit``
   * - DR-17
     - The transmit offset, base lag and requantizer shift are plain settings, so a host write in mid-ping moves the rest of the ping by up to 45 samples with no flag.
     - serious
     - Transmit offsets, base lag, requantizer shifts, window, transmit lead and ping period are part of the committed set that swaps at the sync.
     - beam unit test (committed set swap); top-level case ``dr17_settings_mid_ping``
   * - DR-18
     - A resend of ping 11 during ping 12 takes its header flags and time stamp from the live ping, so an invalid ping is resent as valid with another ping's time stamp.
     - serious
     - Each slot keeps its ping's header state, updated until the ping ends, and resent headers are built from it.
     - Murphi models; top-level cases ``dr18_resend_header_from_slot`` and ``dr18_resend_header_latched``; a ping store copy with headers from the live ping fails ``dr18_resend_header_from_slot`` (``top_harness``)
   * - DR-19
     - A relocked link rejoins in period ``n_s + L``, but the link path raises its in-use bit 3 clocks into that period, after the ping timing had already sampled it. The rejoining ping and ping 0 of every run were flagged invalid although their beams were whole.
     - minor
     - The ping timing watches the links from clock 16 of period ``n_s + L``, after the link path's documented rejoin latency.
     - found by top-level cases ``dr2_reset_link1`` and ``dr4_loss_before_sync``; beam unit case on the rejoin timing
   * - DR-20
     - Beam packets cleared from the transmit FIFO or cut on the line by an ``eth_tx_clk`` reset were counted nowhere, so the host could not tell a lost packet from a fault.
     - minor
     - ``TX_LOST`` counts them exactly once, and the sequence numbers missing at the host equal ``TX_DROPPED`` plus ``TX_LOST``.
     - Ethernet and host unit tests; top-level cases ``dr2_reset_eth_tx`` and ``overflow_tx``
   * - DR-21
     - A ping store slot can be claimed again while the last row write of its previous ping is still in flight, so that write would move the new ping's written-row mark.
     - serious
     - A write completion moves the mark only if the slot still holds the ping that wrote it.
     - found by the Murphi pipeline model; unit case ``pingstore_claim_with_write_in_flight`` (``pingstore_unit``). It cannot happen at the top level, where a ping's last row write ends a whole ping before its slot is claimed again
   * - DR-22
     - The alignment buffer's two tag bits cannot see a word that is 128 indices old. A front end more than ``L + 96`` sample periods late with clean frames (for example a drifting link clock) would be read as current.
     - minor
     - A slot index record per slot and lane, in LUT RAM beside the CRC-good bits, holds ``index[15:7]`` of the last frame accepted into the slot. With the slot and the word's tag the aligner compares the full 16-bit index with its read index, so a late word reads as missing, zero-filled, counted and flagged like a CRC failure. A board late in every read is then restarted by the DR-23 rule.
     - link unit cases ``late_front_end`` (``L + 100`` periods late, ``L`` 8 and 24) and ``drifting_front_end`` (link clock 10 % slow, reads meeting words 64, 128 and 192 indices old); top-level case ``dr22_late_front_end`` (board B ``L + 100`` periods late, pings of 12,160 samples, a multiple of 128)
   * - DR-23
     - A front end that misses a sync marker keeps counting the old ping, so its whole ping reads as missing (counted and flagged) while the link stays in use and is never restarted.
     - minor
     - A board in use that reads at least one sample as missing in each of 16 sample periods in a row is taken out of use and restarted, and counted in ``LINK_RESTARTS``. The ping is invalid with the board in the links-out mask, and the link rejoins at the next sync, where the front end restarts its index. A burst of errors below the loss threshold misses samples in at most 8 periods in a row.
     - link unit cases ``missed_marker`` (ping lengths 480 and 640, the second a multiple of 128) and ``missing_burst`` (8 periods of CRC errors, no restart); top-level case ``dr23_missed_sync_marker`` (board C misses the marker of sync 2)
   * - DR-24
     - Every top-level case gave the four sectors the same steering table, so a sector that read another sector's table formed the right beams and passed every case.
     - minor
     - ``smoke`` and ``dr2_reset_dsp`` give each sector its own fan of beams and its own rates.
     - ``top_harness``: a copy of the RTL with sectors 1 and 2 reading each other's table fails ``smoke`` (it passed the earlier ``smoke``)
   * - DR-25
     - The run records said that this nextpnr reports no hold analysis. It runs a hold check after routing and logs a count only when violations exist, so no record quoted a hold figure and a missing timing section would have gone unnoticed.
     - minor
     - The run summary prints the hold count of every run and fails on a hold violation or on a missing or unparsed post-route timing section. The logs of runs 02 to 07 were read again (0 violations on every seed).
     - ``pnr_summary`` check, six cases in ``tests/cases/pnr_summary/``; every run record from 08 on
   * - DR-26
     - No top-level case drove the PPS pin, so the tick field and the rule for a sync in the clock of a PPS edge were never checked against the RTL.
     - minor
     - The harness drives PPS, keeps a model of the PPS timer and checks every beam packet's seconds and ticks in every case.
     - top-level case ``pps_time_stamps``; ``top_harness``: a copy that stamps a same-clock sync with the old ticks fails it
   * - DR-27
     - The beam stream multiplexer keeps ``live_ready`` and ``store_ready`` high while its own reset is asserted (found by a probe of its unit testbench).
     - minor
     - The multiplexer's FIFO space term follows its reset, so ``live_ready`` and ``store_ready`` are low while the reset is asserted, and a byte offered in the first clock after the release is taken. The other ready outputs of ``host_path`` (``rx_ready`` and the control engine's own) already followed their resets.
     - ``resend_stream_unit``: the bench asserts in every clock of every step that neither ready is high in reset, with resets in a live record, in a stalled store record and with both sources offering through the reset, each followed by a byte in the first clock after it. The assertion fails on the multiplexer before the fix, in all three reset steps
   * - DR-28
     - The repeat rule keeps one datagram, so a resend datagram sent again after any other datagram (a status poll, say) is executed again and its packets and end answers come twice.
     - minor
     - A host table of four entries keeps each host's last executed sequence number L. A datagram from a host in the table with s equal to L or up to 1,023 behind it is not executed. It gets the stored reply if that reply is its own and datagram status 6 otherwise. A host pushed out of the full table is a stated limit.
     - message model at two hosts, where the rule before the table and a one-entry table are each caught in 9 steps; host unit tests ``repeated sequence numbers``, ``host table of four, window edges and wrap`` and ``repeat rule counterexamples of the message model``; top-level cases ``dr28_late_retransmission``, ``dr28_poll_between``, ``dr28_two_hosts`` and ``dr28_host_table_eviction``
   * - DR-29
     - Around a ``link_stop`` the RTL's beams differ from the model, which zeroes the stopped board from the stop on. A trial with the stop inside a compared filter history gave 3,176 differing words in 31 range samples.
     - minor
     - Traced at the aligner output: the stop is seen 15 to 22 clocks after the clock stops, while the reads lag by ``L`` periods, so the last ``L - 3`` or so frames received whole (1,994 to 1,998 in the trial) were still in the buffer and were read as zero. The frame cut off by the stop (1,999) never has its CRC checked. The aligner now goes on using a stopped board's present words until the first period with no frame of the read index, and the model zeroes a stopped board from the frame that the stop cuts off. The rule is in the specification (Link loss and ping validity). Other exits from use still cut at the state change, which the model cannot place to the sample.
     - top-level cases ``dr29_stop_in_history`` and ``dr29_rejoin_after_stop``, which fail on the RTL without the drain, ``link_stop_after_sync`` (a stop in the first ``L`` periods of a ping) and ``link_restart_before_sync`` (the clock back exactly 16 periods before a sync); model tests of the stop's samples and of the parser's 16-period return limit
   * - DR-30
     - With the PHY's receive clock delay on, RXD and RX_CTL are valid 1.2 ns either side of each RXC edge at the PHY, but RXC reaches the IDDRX1F cells through the global network while the data go straight in. For a clock insertion of 1.0 to 3.0 ns (assumed, not in the Trellis database) the receive hold margin is -0.198 to -2.198 ns. The design as built holds only for an insertion of 0.801 ns or less.
     - serious
     - The board straps the PHY's receive clock delay off (the image never drives MDIO), so the insertion itself places the sampling edge. Both margins then hold for an insertion of 1.036 to 3.101 ns. Setup is still short by 0.036 ns at the assumed 1.0 ns end, which a data delay cannot help, so the real insertion figure decides it.
     - ``io_budget`` (listed miss at 1.0 ns, ``--phy-rx-delay-on`` fails on hold); open for the 1.0 ns corner, in the known issues
   * - DR-31
     - ``LINK_DELAY`` resets to 0 taps, and nothing in the RTL searches for the eye of a lane. At 0 taps the edge clock insertion is not made up on the data side, so with the assumed figures the sampling edge sits 0.4 to 1.2 ns after the bit centre and the late side of every lane is short by 0.405 ns.
     - serious
     - ``LINK_DELAY`` resets to 26 taps on every lane, the best fixed setting with the assumed figures, which leaves 0.235 ns on the early side and 0.245 ns on the late side. A host sweep of the taps against the error counts, described in the I/O timing document but not written or run, would leave 0.880 ns per side on a real board.
     - ``io_budget`` (both sides pass at the reset value; ``--link-taps 0`` fails); host unit test reset values
   * - DR-32
     - ``WINDOW`` accepts up to 65,535 while a ping store slot holds 16,384 range samples. Range samples from 16,384 on are never stored, a resend of them is refused as malformed although it is well formed, and a complete ping asked for past its window gets status 6, which tells the host to ask again for rows that will never come.
     - minor
     - ``WINDOW`` accepts 1 to 16,384. A new resend entry status 8 (past the stored range) is given for a span ending past 16,384 and for one past the mark of a complete slot. Status 6 is left for a slot still being written, and the check order is fixed in the entry result table.
     - host unit test ``value ranges`` (16,384 accepted, 16,385 and 65,535 refused); ping store unit cases ``entry_statuses``, ``window_past_slot`` and ``claim_with_write_in_flight``; model test ``test_pingstore``; top-level cases ``pingstore_span_past_window`` (status 8 after the window), ``window_limit`` (16,385 and 65,535 refused, and the pings after the commit run with the window written before them) and ``resend_past_stored_range`` (every refusal of the entry result table in one datagram)
   * - DR-33
     - The register file, the health and flash unit and the resend engine load identical port registers from the access port, and synthesis merged them into one set placed beside one of the units. Out of context, seed 2 then missed 128 MHz (122.1 MHz) on a path from the resend engine's ``port_wdata`` across 1.6 ns of route into the register file's range check.
     - minor
     - Each unit's port register block is marked ``keep``.
     - ``host_unit``: the netlist check fails if two of the three units share a port register, and a planted copy without ``keep`` is caught; ``host_path`` out of context
   * - DR-34
     - nextpnr-ecp5 0.11.1 routes the DCCA buffers it inserts in the reverse order of promotion and gives a clock that drives only flip-flop, LUT RAM and I/O register clocks the lowest free global. The two PLL phase outputs (``sdram_clk_shifted``, ``eth_txc_clk``) took globals 0 and 1, the seven clocks that also drive block RAM or multiplier clocks had globals 2 to 7 left, and ``clk_dsp`` was skipped without a message. Its 45,509 clock pins had no connection in the bitstream of run 15 seed 1, which repeats run 13 seed 1 exactly, while nextpnr reported 97.9 MHz, because it gives clock networks no delay.
     - serious
     - A DCCA is instantiated for each PLL phase output in ``mbes_clocks``. nextpnr routes user buffers after its own, so the seven large clocks take globals 0 to 6. The crossing check fails any clock net that reaches clock pins without routing.
     - ``tools/check_crossings.py`` on every seed (``flow/pnr.sh``), case ``clock_unrouted`` of ``crossing_cases``; run 15
   * - DR-35
     - ``make pnr`` and ``make pnr-seeds`` had no time limit, and router2 with timing-driven rip-up has no iteration limit of its own. Seed 1 of run 14 was still routing at iteration 1,494 after 35 minutes, so the target neither finished nor reported the seed.
     - minor
     - nextpnr runs under a one-hour limit per seed. A seed stopped there is reported as failed in its summary and in the exit status, and the flow settings check fails when the limit is missing or raised.
     - ``flow_settings`` (six cases in ``tests/cases/flow_settings/``); ``pnr_summary`` cases ``timed_out`` and ``killed_after_routing``
   * - DR-36
     - A floorplan that holds cells by unit name splits nextpnr's clusters: a carry chain named by nextpnr, or a LUT and the flip-flop on its output with names from two units, lands partly outside its region. Neither placer can legalise such a cluster (the static legaliser ran 19 minutes, HeAP stopped on a carry cell). Held LUTs also follow names that Yosys takes from a neighbouring unit's net, which placed seed 1 at an estimated 39.2 MHz.
     - minor
     - Cells are joined along carry, LUT-to-flip-flop and LUT RAM links, and only flip-flops, LUT RAM and hard blocks choose a group's region. The layout then still failed in HeAP's legaliser on crowded or shared boxes (runs 17 to 19), so it is not in the flow.
     - run records 16 to 19; ``doc/floorplan.rst``; open, in the known issues
   * - DR-37
     - The specification gave ``reset_n`` a two-flop synchronizer, but the reset synchronizer releases on its third edge. A PPS stamp predicted from the pins with the document's figure starts the tick count one edge early, so every stamp without a PPS edge comes out one tick high.
     - minor
     - The specification gives the reset synchronizer as released on its third edge, with one more per unit behind it. The harness states the latencies once and compares them with that text.
     - ``top_harness`` (``check_latencies.py``, with a header one edge short that must fail); every top-level case checks the stamps
   * - DR-38
     - The testbench's end-of-run health check expected exactly one temperature reading, while the health unit reads the DTR again every 2^27 clocks (1.40 s). Every run longer than that failed although the image did as specified, as both full-length runs of run 30 did with two readings of the same code.
     - minor
     - The check allows one more reading for every 2^27 clocks since the ``clk_dsp`` reset.
     - run 30: both full-length runs failed on it, and both passed with the changed check
   * - DR-39
     - The top bit of a Gray count equals the top bit of the binary count it is made from, and Yosys merged the two flops of ``eth_event_count``. The sent count then crossed into ``clk_dsp`` from the binary count register, which the crossing table does not list, so the crossing check failed every seed of run 20 although the synchronizer saw the same bit.
     - minor
     - Only the Gray register is kept, stepped through its binary value, so no flop of the same value exists to merge with. Marking the Gray register ``keep`` did not hold: in run 22 Yosys kept the binary count's top flop instead on two of the three counters.
     - run 21, crossing check on all four seeds
   * - DR-40
     - A seed that failed or was stopped left its ``summary.txt``, which was the make target, so a second ``make pnr`` took the failed seed as up to date and returned 0.
     - minor
     - A seed is done only when a stamp written after ``flow/pnr.sh`` succeeds exists, and the floorplan, the summary script and the crossing check and its tables are inputs of the stage.
     - not tested by a case; seen in the make rules of run 21, where the failed seeds 1 and 3 have no stamp
   * - DR-41
     - Each lane took its index reference from the first frame after alignment and, once locked, took a 0 only where the expected index was in slot 0 or the last good frame had flag bit 0 clear, deciding at character 2 before the CRC. A wrong index in the first frame after a start-up left the link hunting until the host restarted it. A corrupted 0 at a ping's first frame, or a 0 read where a multiple of 32 was due, cost five frames and the lock, so the ping went invalid. A legal 0 after a sync was refused when the front end's count before it was not a multiple of 32, as after a short ``reset_n`` through which the front ends kept their count, so no board joined ping 0.
     - serious
     - Before lock every frame sets the reference and only a run of clean frames that follow each other locks. After lock a 0 is taken as a possible sync with the old numbering kept, so a later frame decides. The rule after lock was replaced by that of DR-46.
     - top-level cases ``link_index_after_start``, ``link_index_at_sync``, ``link_zero_mid_ping``, ``link_count_kept_through_reset`` and ``link_count_jump``, each failing on the RTL before the fix; link unit scenarios ``index_after_start``, ``index_at_sync``, ``index_zero_mid_ping``, ``count_jump`` and ``count_through_reset``
   * - DR-42
     - The link monitor ignored a stopped clock while it waited for lock. A forwarded clock that stopped again during a link's start-up, or after a host restart, left the link domain unreset with its old index reference, so every later frame was refused and the board stayed out until the host restarted it.
     - serious
     - In ``WAIT`` a stop counts once the clock has been seen running after the hold (two activity toggles), because the start-up sequence stops the clock itself, and it restarts the link domain. The receiver also takes a fresh reference before lock (DR-41).
     - top-level case ``link_stop_during_start``, failing on the RTL before the fix; link unit scenario ``stop_in_start_up``
   * - DR-43
     - The error window gave each frame its code errors plus one for a CRC error plus one for an index error. A single bit error usually makes a code or index error and a CRC error together, so three bit errors in 64 frames lost the lock and the ping, against the rule of more than 4 bad frames.
     - serious
     - Each frame weighs one when it had any code error, a CRC mismatch or a refused index (and see DR-46). The counters count as before.
     - top-level case ``link_lock_weight``, failing on the RTL before the fix; link unit scenario ``lock_weight``
   * - DR-44
     - ``phy_reset_n`` followed PLL B's lock with no minimum width. A PLL B loss of any length reset the PHY, which drops the 1000BASE-T link and renegotiates for seconds, far more than the reset table's cost of a PLL B loss and more than the ping store can resend, and a short pulse could leave the PHY in an undefined state.
     - serious
     - The pin is low from configuration until the ``clk_dsp`` reset has been released for 2^20 ``clk_dsp`` clocks in all (10.92 ms when no later reset comes first), against an assumed 10 ms PHY minimum, and never again.
     - top-level case ``phy_reset_pin`` (power-up, a 24 ns and a 200 us PLL B loss and a ``clk_dsp`` reset), failing on the RTL before the fix
   * - DR-45
     - The crossing table row of the receive reset had the source pattern ``.``, which matches every ``clk_dsp`` cell, so a later change that drove that synchronizer from another register or from decoded logic would pass without a row of its own.
     - minor
     - The row names its two source cells exactly, the ``clk_dsp`` reset and the RXC-stopped flag, whose register is kept under its own name, because Yosys had named it after whichever LUT input it fed.
     - ``crossing_cases``: ``reset_any_source`` passes a planted extra source with the old pattern and ``reset_extra_source`` fails it with the named row; the crossing check of every seed of run 23
   * - DR-46
     - The index rule of DR-41 decided at character 2, before the CRC, and wrote a possible sync in slot 0 at once. A bad frame that read 0 right after a sync's 0 made every later frame refused, so the lock and the ping were lost. Two refused frames in a row ending at the sync's 0 left no numbering with index 1, with the same result. A 0 away from a multiple of 32 overwrote the unread frame in slot 0, and a bit error that made an index read 0 weighed two in the lock rule.
     - serious
     - Only a clean frame moves the numbering, at character 30, and the other numbering is kept until a clean frame confirms the one in use. Once a lane has taken a sync, a sync is possible only where its count reaches a multiple of 32, at the sync's own frame or after as many bad frames, so every frame goes into the slot that its period is read from. A clean frame shown later to have had a wrong index weighs one, and every bad frame weighs one.
     - top-level cases ``link_zero_after_sync``, ``link_refused_pair_at_sync``, ``link_zero_off_multiple`` and ``link_bad_zeros_weight``, each failing on the RTL before the fix; link unit scenario ``index_zero_mid_ping``
   * - DR-47
     - Under the rule of DR-46 a clean frame taken as a possible sync put its numbering under the multiple-of-32 rule at once, while it still rested on that frame. On a board waiting for its first sync since lock (at power-up, or relocked after a loss), a clean frame that wrongly read 0 just before the sync's 0 made the true 0 and every later frame refused, so the board lost lock and joined a ping late. The wrong 0 counted no index error once the refusals were lifted.
     - serious
     - While the numbering in use rests on a single clean frame, a sync that the other numbering allows stays possible. Such a frame is held in a 12-word store of the lane, and both it and the frame that the numbering in use rests on read as missing until the next clean frame decides, which then copies the held frame into its slot or marks the other frame good again. So neither a wrong 0 before the sync's 0 nor one after it overwrites the frame that is read. A numbering that rested on a single clean frame and is left behind counts one index error and one bad frame, also when the new numbering is confirmed or a later sync drops it.
     - top-level case ``link_zero_before_first_sync``, failing on the RTL before the fix; ``link_zero_after_sync`` (its ping 0 boards), which failed with the sync made possible but written at once
