Requests that meet
==================

Shared state in the image is reached from five sides: the host's datagrams, the ping timing unit's syncs, the front ends, the live beam stream and the reset of each clock domain. Where two of them can reach one address or resource in the same clock, or in the same interval of a longer operation, the outcome is fixed. Where it is not, the row says that the order is free and gives what the host sees either way.

Tests are named by their check in ``tests/checks.list`` and then the case or group. A test is named only where its case places both requests together. "Not tested" means that no test does, and the outcome then rests on the RTL and the part named. The unit parts keep their own tables of meetings at their ports (link, DDC, beam path, host path, health and flash, ping store), and the rows below point to them rather than repeat them.

Registers and the committed set
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Requests
     - Outcome
     - Test
   * - a register or steering table write and the swap at a sync
     - A write whose execute edge comes before the sync edge S is in the set taken at S. A write that takes effect on S, S + 1 or S + 2 goes into the next set and leaves ``COMMIT`` bit 30 set (host part, Commit and sync)
     - ``host_unit``, commit rule (table writes one edge before, on and two edges after S). ``top_cases``, ``dr10_sync_during_load`` (table load across a sync)
   * - a ``COMMIT`` write in the clock of a sync
     - counts as made after the sync. A commit for the ping that starts is refused with entry status 3 and a commit for a later ping is accepted, with or without a swap at that sync
     - ``host_unit``, commit rule (commit on S and on S + 2, with and without a swap)
   * - a repeated ``COMMIT`` datagram that arrives after the sync it named
     - not executed again. The stored reply says accepted, and the swap has already been made
     - ``top_cases``, ``dr16_repeated_commit``
   * - a register write to the spare set after its commit and before the sync
     - the write is in the set taken at the sync. The period check is made again at the sync, and a set that fails it is refused there. The ping then keeps the current set and carries flag bit 3, and the commit stays pending (beam part, Committed set)
     - ``beam_unit``, sets (periods refused at the sync, with the spare written and with it clean)
   * - the arm condition (ping enable and a commit for ping 0) and the start of a sample period
     - a condition first seen in clock 0 of period ``n_a`` counts that period whole. Seen one clock later, the first sync can come one marker slot (160 periods) later
     - ``beam_unit``, timebase (commits at clock 0 and clock 1 of a period with ``n mod 160 = 0``)
   * - a steering table write and the table copy after a swap or reset
     - the host's word stays and the copy skips the entry (beam part, Steering table port). The copy needs runs of three clocks without a table write, which the register file always leaves, because its accesses are more than ten clocks apart
     - ``beam_unit``, table (a write during the copy, and random writes and reads on any clock while it runs)
   * - a register read and a sync
     - ``PING_NUMBER`` and ``STATUS`` give the new ping if ``sync_strobe`` was high in the clock that ends at the read's sample edge. ``COMMIT`` shows the swap from sample edge S + 3 on (host part, Other meetings)
     - ``host_unit``, register read against a sync (``PING_NUMBER`` with the sync on the execute edge and one and two edges after it). ``STATUS`` and ``COMMIT`` at the edge are not tested
   * - a counter read in the clock in which the counter steps
     - the order is free. Every counter is one ``clk_dsp`` register, and the read takes the whole word as it stood in the clock that ends at its sample edge, so the host sees the old or the new count and never a mix of bits. An event of another domain reaches its counter about five clocks after it happens
     - not tested for the counters. ``PING_NUMBER`` is the only value read against its change (row above)
   * - two counters read in one datagram while they move
     - each entry takes its word at its own sample edge, at least ten clocks after the previous one, so the pair is not a snapshot. ``TX_PACKETS + TX_LOST`` can read short by the records in flight and never above (Ethernet part, Counters)
     - not tested in flight. ``host_unit``, lost packets and drops against the sequence numbers, reads them once the queue is quiet
   * - a ``CONTROL`` write that clears bit 0 in mid-ping
     - the ping forms its whole window, no further sync follows, and ``STATUS`` bit 8 falls where the next marker would have started (beam part, Pings)
     - ``beam_unit``, timebase (enable cleared in mid-ping)
   * - a ``CONTROL`` write that sets bit 0 again in the same ping
     - the ping is still the last one. The rise restarts the live sequence numbers at 0, so the rest of that ping's packets count from 0. It empties both ping store slots and restarts the resend counter. The rows of the ping in progress are still written, but its slot stays empty, so resend entries for it get status 5. The next ping is ping 0 after a new commit for ping 0
     - not tested. ``pingstore_unit``, ``resend_stopped_by_claim``, raises the enable with no ping and no resend running
   * - a ``CONTROL`` write with a restart bit set in mid-ping
     - the link restarts as below. The same write also sets the ping enable from bit 0, so a host that restarts a link while pings run must write bit 0 as 1, or the running ping becomes the last one
     - ``top_cases``, ``dr2_reset_link1`` and ``dr2_reset_links`` (restarts written with bit 0 set)
   * - an ``ALIGN_LATENCY`` write in mid-ping
     - every link restarts at once, whether or not the value changed, and each board in use counts one restart. The ping is invalid with every links-out bit set. The boards rejoin at the first sync after they relock (about 10 sample periods), reading with the new ``L`` from period ``n_s + L``. A value out of range is refused with status 4 and changes nothing
     - ``link_unit``, ``latency_change`` (the link path's side). The restart pulse that the write also sends, and the ping flags, are not tested
   * - a ``PPS_SECONDS`` write in the clock in which the timer takes a PPS edge
     - the write counts as made just before the edge, so the register holds the written value plus one
     - not tested. ``host_unit``, PPS seconds, writes 2,000 clocks before an edge
   * - a PPS edge in the clock of a sync
     - the sync is stamped with the new second and tick 0
     - ``top_cases``, ``pps_time_stamps`` (the harness fails if that stamp is not tick 0)
   * - a write to ``DEST_MAC_*``, ``DEST_IP`` or ``DEST_PORT`` while a beam packet, resent packet or end answer is on its way
     - the record keeps the address it started with, and the next record takes the new one
     - not tested
   * - a write to ``DEVICE_MAC_*`` or ``DEVICE_IP`` while a frame is received or sent
     - the addresses reach both Ethernet clocks through two-flop synchronizers, so a frame handled within a few clocks of the write may see a mix of old and new bits. The host changes them only while it sends nothing else
     - not tested

Links
-----

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Requests
     - Outcome
     - Test
   * - a restart request while the board is held in restart
     - the 16-clock hold starts again. The board is counted once, and only if it was in use when the first request came (link part, When events meet)
     - ``link_unit``, ``dsp_reset`` (a request in the first clock after a ``clk_dsp`` reset, while every board is held). A second request during a requested restart is not tested
   * - a restart request and a loss of the same board in one clock
     - one restart, counted once
     - not tested
   * - a link that locks in the clock of a sync or the clock after
     - the board joins at this sync. A lock one clock later waits for the next sync
     - not tested at the clock. ``link_unit``, ``loss_relock``, has boards that relock just after a sync wait for the next one
   * - a link back in use in clock 16 or 17 of period ``n_s + L``
     - clock 16 or earlier leaves the ping valid, clock 17 or later makes it invalid (beam part, Beam stream)
     - ``beam_unit``, flags (ping 4 back in clock 16, ping 6 back in clock 17)
   * - a link loss after a ping's last beam has left
     - that ping stays valid, and the next is invalid unless the link is back by clock 16 of its period ``n_s + L``
     - ``beam_unit``, flags (ping 3). ``top_cases``, ``dr4_loss_before_sync`` for the loss just before the last range sample
   * - a datagram during a link reset
     - answered as usual. A link reset touches no other domain
     - ``top_cases``, ``dr2_reset_links`` (the restart datagrams are answered while the front end keeps sending)

Resends and the SDRAM
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Requests
     - Outcome
     - Test
   * - datagrams of two hosts (the repeat rule)
     - executed one after the other in arrival order. Each host's repeat is judged against its own entry of the host table, and the stored reply is that of the last executed datagram of any host, so a host's retransmission after another host's datagram gets the 9-byte reply with datagram status 6 (host part, Repeated sequence numbers)
     - ``host_unit``, repeated sequence numbers, host table of four, and repeat rule counterexamples of the message model. ``make model`` (two hosts, outside CI)
   * - a datagram that arrives while the previous one is executed or answered
     - it waits in the receive crossing and is executed after the previous reply has left. When the crossing is full, the frame is dropped and counted in ``RX_DROPPED``
     - ``eth_unit``, ``receive_full`` (reader stalled, four of five datagrams dropped and counted)
   * - two or more accepted resend entries
     - resent one after the other in acceptance order, each followed by its end answer. The next starts after the previous end answer is queued
     - ``pingstore_unit``, ``entry_statuses``. ``top_cases``, ``pingstore_stop_with_reads_in_flight`` and ``dr3_resend_overtaken``
   * - a resend entry while four accepted entries are waiting or being sent
     - status 7, nothing queued, counted in ``RESEND_QUEUE_FULL``
     - ``pingstore_unit``, ``entry_statuses``. ``top_cases``, ``pingstore_queue_full``
   * - a resend entry for ping ``p - 2`` in the clock of the sync of ping ``p``, which claims its slot
     - the order is free. The entry gets status 5, or it is accepted and then stopped before its first packet with 0 range samples sent in its end answer
     - not tested at the clock. ``top_cases``, ``dr3_resend_after_claim``, sends its entry an output period after the sync (status 5)
   * - a running resend and the sync that claims its slot (a resend overtaken by the writer)
     - packets whose reads were all granted before the claim are sent. The first read after it fails, the packet being assembled is dropped, and the end answer says stopped with a multiple of 5 range samples sent
     - ``top_cases``, ``dr3_resend_overtaken``, ``pingstore_stop_with_reads_in_flight`` and ``pingstore_writer_never_waits``. ``pingstore_unit``, ``resend_stopped_by_claim``. ``make model``
   * - a resend entry for the ping being written
     - accepted when the whole span is below the written-row mark, and then resent beside the writer. Past the mark it gets status 6
     - ``top_cases``, ``pingstore_end_after_packets`` and ``pingstore_span_past_window``
   * - a resend entry past the mark in the clock in which the ping's last row completes it
     - the order is free. The entry gets status 6 if the check saw the slot being written and status 8 if it saw it complete
     - not tested at the clock. ``pingstore_span_past_window`` gets each status away from the edge
   * - a ping-level flag set in a ping while it is being resent
     - packets whose first range sample is read after the change carry the flag, and earlier ones do not
     - not tested. The ``dr18_*`` cases resend pings whose flags were set before the resend
   * - a resend read and a live row write on one SDRAM row
     - cannot meet. A row is read only while its slot holds the ping and the row is below the mark, and each ping writes each row once
     - ``make model`` (message and pipeline models, outside CI)
   * - a live row write, a resend read and a refresh due in one clock
     - the controller's refresh goes first, then the live write, then the read. A live row waits at most for a refresh and the commands in flight, and a resend read waits while rows are due
     - ``sdram_unit``, ``live_load`` (worst wait of a live row write 132 clocks). The write before the read is not tested on its own. ``pingstore_writer_never_waits`` resends ping 3 whole after three resends were stopped beside its writer
   * - live rows during the SDRAM power-up after a ``clk_dsp`` reset (about 100 us)
     - cannot meet in the image. The reset clears the ping enable and the commit, and a ping armed again has its first range sample at least 160 sample periods and ``T_lead + M + 2`` output periods later, about 1 ms after the reset. At the unit's ports the rows would fill the row queue, the fifth would be counted as lost in ``STORE_STATUS`` and the rest of that ping would not be stored
     - follows from the reset. The unit rule is not tested
   * - the last write of a ping completing after its slot was claimed again
     - the slot table is not changed, so the new ping's mark does not move
     - ``pingstore_unit``, ``claim_with_write_in_flight``
   * - a ping enable rise while resends run, or in the clock of a claim
     - both slots are emptied and accepted entries stop at their next read. With a claim in the same clock the slots are emptied first and the claim then takes its slot
     - not tested
   * - a repeated resend datagram
     - the stored reply byte for byte, or datagram status 6. No second set of packets or end answers
     - ``top_cases``, ``pingstore_repeated_resend``. ``host_unit``, repeated sequence numbers

Transmitter
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Requests
     - Outcome
     - Test
   * - live beam packets and resent packets or end answers on one beam stream
     - live packets go first at every record boundary, and a record that has started is finished. A resent packet or end answer starts only when the beam queue has room for two beam packets and no live packet is due or on its way. A live group that falls due in the clock a resent record starts waits for that one record
     - ``resend_stream_unit`` (both sources at a boundary, the live record taken, and no resend start against the room or live rule). ``pingstore_unit``, ``entry_statuses``, watches the start rule on every clock. ``top_cases``, ``resend_against_live_full_rate`` (no live packet lost). The live delay behind a resend is not measured
   * - a control reply and beam packets waiting for the transmitter
     - the transmitter serves beam, control reply and ARP or echo reply in turn, starting after the queue it served last, when the gap after the previous frame ends. A reply waits at most for the frame on the line, one beam frame and one ARP or echo reply (Ethernet part, Queue order)
     - ``eth_unit``, ``priority``
   * - an ARP or echo request while a control datagram is executed or answered
     - answered from ``eth_rx_clk`` in its own queue, without waiting for ``clk_dsp``. Its reply takes its turn with the control reply as above
     - ``eth_unit``, ``priority`` (ARP replies waiting beside beam frames and control replies)
   * - ARP or echo requests faster than their replies can leave
     - a request whose reply queue is full is dropped and counted in ``RX_DROPPED``
     - not tested
   * - a live packet due while the beam queue has no room
     - the packet is dropped whole and counted in ``TX_DROPPED``. Its sequence number is used, so the host sees a gap
     - ``host_unit``, packets dropped without room. ``top_cases``, ``overflow_tx``
   * - a group overtaken in the packetizer's buffer while its packet is written
     - the record ends with ``beam_tx_abort``, is rolled back in the beam queue and counted in ``TX_DROPPED``
     - ``host_unit``, overtaken groups. ``eth_unit``, ``beam_abort``

Flash and reboot
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Requests
     - Outcome
     - Test
   * - a flash command while a program or erase runs
     - entry status 1. The running command goes on, and ``FLASH_COMMAND`` keeps it. A register read is answered at once
     - ``flash_unit``, busy
   * - a page buffer write or read while a command runs or a reboot is pending
     - entry status 1, read data 0, page buffer unchanged
     - ``flash_unit``, busy
   * - a program or erase in the golden region
     - entry status 3, counted in ``FLASH_PROTECT_REFUSALS``, nothing sent to the flash. While another command runs it gets status 1 and is not counted
     - ``flash_unit``, golden, range and busy. ``top_cases``, ``flash_golden_erase_refused``
   * - the ``REBOOT`` key and other accesses interleaved
     - any access executed between the key and its complement, from any host, disarms. The complement then gets status 3 and PROGRAMN is not driven (health and flash part, Reboot)
     - ``flash_unit``, ``reboot_guard``
   * - the ``REBOOT`` complement while a flash command runs, or while the flash reports WIP
     - entry status 1, disarmed
     - ``flash_unit``, busy and reboot
   * - a flash command or ``REBOOT`` write while a reboot is pending
     - entry status 1
     - ``flash_unit``, reboot
   * - a ``TEMPERATURE`` read and a new reading
     - the read sees the whole word from before or after the reading
     - not tested
   * - a datagram with a flash command or reboot step repeated with its sequence number
     - the stored reply, or datagram status 6. Nothing is executed again
     - the rule is the control engine's and is tested with register writes (``host_unit``, repeated sequence numbers). Not tested with a flash command

Resets
------

The reset of each domain alone is given in the specification (Clock domains and resets) and in the parts. The rows below are the requests that can arrive during one.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Requests
     - Outcome
     - Test
   * - a datagram during a ``clk_dsp`` reset
     - ``rx_valid`` is low and the receive crossing is cleared, so the datagram is lost. A datagram frame still arriving when the crossing is cleared is dropped, and counted in ``RX_DROPPED`` if the reset has ended by the frame's end. A datagram under execution is cut, and its entries already executed stay executed. The host table and stored reply are cleared, so a repeat after the reset is executed again
     - ``eth_unit``, ``reset_clk_dsp`` and ``reset_clk_dsp_reader``. ``host_unit``, reset in mid-datagram. ``top_cases``, ``dr2_reset_dsp`` (a 64-entry datagram on the line) and ``resend_reset_dsp``
   * - a datagram in the first clock after a ``clk_dsp`` reset
     - taken three clocks after the release, when the host path's parts leave reset, and executed. A flash command is accepted
     - ``host_unit``, reset values and an access in the first cycle after reset. ``flash_unit``, ``reset_values`` and ``reset_mid_byte``. ``top_cases``, ``dr2_reset_dsp``
   * - a datagram during an ``eth_rx_clk`` reset
     - the frame under way is dropped without a count. Datagrams already whole in the ``clk_dsp`` buffer are still executed. A frame whose preamble starts in the first clock after the reset is received
     - ``eth_unit``, ``reset_eth_rx`` and ``reset_eth_rx_copy``. ``top_cases``, ``dr2_reset_eth_rx`` (a 64-entry datagram cut on the line, a read at the first RXC edge after the reset) and ``resend_reset_eth_rx``
   * - an echo request whose reply is being sent during an ``eth_rx_clk`` reset
     - the reply is ended with ``gmii_tx_er``, and beam packets and control replies go on. A request after the reset is answered
     - ``eth_unit``, ``reset_eth_rx_echo``
   * - a datagram during an ``eth_tx_clk`` reset
     - received and executed. Its reply waits while ``reply_ready`` is low, until a few ``clk_dsp`` clocks after the reset ends. Replies and ARP or echo replies already in their queues are cleared, and a host that resends such a datagram gets the stored reply if it is still the last one
     - ``top_cases``, ``dr2_reset_eth_tx`` (a read at once after the reset) and ``resend_reset_eth_tx``. A reply cleared from its queue is not tested
   * - a beam record being written during an ``eth_tx_clk`` reset
     - the rest of the record is taken to its last byte and dropped, and counted in ``TX_LOST``
     - ``eth_unit``, ``reset_eth_tx`` and ``lost_eth_tx_queued``. ``resend_stream_unit``, reset steps of the multiplexer
   * - a resent record during an ``eth_tx_clk`` reset
     - as a live record, dropped and counted in ``TX_LOST``. ``TX_PACKETS`` counts live packets only, so the host finds a lost resent packet from the gap in the resend counter
     - not tested inside a record. ``top_cases``, ``resend_reset_eth_tx``, resets during a resend
