Host path interface
===================

Ports
-----

All ports are in ``clk_dsp``. Byte streams move a byte on every clock with ``valid`` and ``ready`` both high, and ``last`` marks the final byte of a frame.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_dsp`` and its reset, asserted asynchronously. Every part of the unit takes ``rst`` through a synchronizer of its own and leaves reset three clocks after ``rst`` is released. The ports take no transfer before then
   * - ``rx_valid``, ``rx_data``, ``rx_last``, ``rx_ready``
     - in, out
     - 1, 8, 1, 1
     - control datagrams: source MAC (6 bytes), source IP (4), source port (2), then the UDP payload. ``rx_ready`` comes from a register stage in front of the engine, so up to two bytes of the next datagram are taken after a datagram's last byte, and then ``rx_ready`` stays low until the reply has left
   * - ``reply_valid``, ``reply_data``, ``reply_last``, ``reply_ready``
     - out, in
     - 1, 8, 1, 1
     - replies: destination MAC (6), destination IP (4), destination port (2), source port 0x4D43 (2), then the UDP payload
   * - ``beam_tx_valid``, ``beam_tx_data``, ``beam_tx_last``, ``beam_tx_ready``
     - out, in
     - 1, 8, 1, 1
     - live beam packets with the same 14-byte prefix, source port 0x4D42, and the ping store's resent packets (0x4D42) and end answers (0x4D43), whole records in turn
   * - ``beam_tx_abort``
     - out
     - 1
     - with ``beam_tx_last``: the record is a live packet overtaken while it was written, to be rolled back and never sent
   * - ``beam_tx_room``
     - in
     - 1
     - the MAC can take a whole beam packet (1,326 bytes) now. Sampled before each packet, once the previous one has been taken whole
   * - ``beam_tx_room_two``
     - in
     - 1
     - the MAC can take two whole beam packets and the 16 bytes that can be on their way. Sampled by the ping store before each record
   * - ``device_mac``, ``device_ip``
     - out
     - 48, 32
     - ``DEVICE_MAC_HIGH``/``LOW`` and ``DEVICE_IP``, changed at the execute edge of a write
   * - ``rx_fcs_errors``, ``rx_dropped``, ``tx_lost``
     - in
     - 32 each
     - MAC counters, read as ``RX_FCS_ERRORS``, ``RX_DROPPED`` and ``TX_LOST``
   * - ``beam_valid``, ``beam_index``, ``beam_range``, ``beam_last_range``
     - in
     - 1, 6, 16, 1
     - one beam of one range sample for all sectors per ``beam_valid`` clock. See the beam stream rules below
   * - ``beam_i``, ``beam_q``
     - in
     - 64, 64
     - 16-bit I and Q, sector ``s`` at ``[16s +: 16]``
   * - ``beam_saturated``
     - in
     - 4
     - requantizer saturation of this beam, bit ``s`` for sector ``s``
   * - ``beam_ping``, ``beam_ping_flags``, ``beam_links_out``, ``beam_tx_remainder``
     - in
     - 32, 8, 4, 48
     - ping number, ping-level flags (bit 7 is not used), links out of use so far, transmit offset remainders (12 bits signed, sector ``s`` at ``[12s +: 12]``)
   * - ``ping_enable``
     - out
     - 1
     - ``CONTROL`` bit 0
   * - ``spare_ping_period``, ``spare_window``, ``spare_tx_lead``, ``spare_base_lag``
     - out
     - 16, 16, 8, 6
     - spare set registers
   * - ``spare_tx_offset``, ``spare_shift``
     - out
     - 72, 20
     - sector ``s`` at ``[18s +: 18]`` and ``[5s +: 5]``
   * - ``commit_pending``, ``commit_ping``
     - out
     - 1, 32
     - a commit is waiting for the sync of ping ``commit_ping``
   * - ``spare_dirty``
     - out
     - 1
     - the spare set or steering table was written since the last swap
   * - ``spare_period_ok``
     - out
     - 1
     - ``PING_PERIOD`` is a multiple of 4 and at least ``TX_LEAD + BASE_LAG + WINDOW + 3``, for the spare set as it stands in the same clock. It changes on the execute edge of the write that changes the spare set
   * - ``swap_event``
     - in
     - 1
     - one clock, with ``sync_strobe``, when the beam path took the spare set. Clears ``commit_pending`` and ``spare_dirty``
   * - ``kept_event``
     - in
     - 1
     - not used. The steering-kept flag reaches the packets in ``beam_ping_flags``
   * - ``table_we``, ``table_addr``, ``table_wdata``
     - out
     - 1, 9, 32
     - steering table write, one clock, ``table_addr = {s, b, rate_not_slope}``
   * - ``table_rdata``
     - in
     - 32
     - steering table read data, sampled on the fifth edge after ``table_addr`` changes (the port promises it after three)
   * - ``sync_strobe``, ``ping_number``, ``ping_running``
     - in
     - 1, 32, 1
     - raised together in the clock after the beam path's sync edge. See the commit timing below
   * - ``lag_clamp_count``, ``requant_saturation_count``, ``ddc_saturation_count``
     - in
     - 128 each
     - counters, sector ``s`` at ``[32s +: 32]``
   * - ``align_latency``, ``link_delay``
     - out
     - 5, 56
     - ``ALIGN_LATENCY``, and the delay taps of lane ``l`` of board ``k`` at ``[7(2k + l) +: 7]``
   * - ``restart_request``
     - out
     - 4
     - one-clock pulses, bit ``k`` for board ``k``
   * - ``link_locked``, ``link_in_use``, ``pll_locked``
     - in
     - 4, 4, 2
     - status bits, read in ``STATUS``
   * - ``crc_errors``, ``code_errors``, ``index_errors``, ``missing_samples``, ``restarts``
     - in
     - 128 each
     - link counters, board ``k`` at ``[32k +: 32]``
   * - ``fe_status``
     - in
     - 64
     - board ``k`` at ``[16k +: 16]``, lane 0 in the low byte
   * - ``pps``
     - in
     - 1
     - PPS, already synchronized to ``clk_dsp``. Registered once more inside, so an edge counts one clock after ``pps`` rises
   * - ``led``
     - out
     - 4
     - see LEDs
   * - ``sdram_pad_*``
     - out, in
     - 39
     - the SDRAM controller's pad side, to ``sdram_io`` in ``mbes_top`` (ping store part of the interface document)

Beam stream rules
~~~~~~~~~~~~~~~~~

The packetizer relies on the beam path for the following:

- the 64 beams of a range sample arrive in beam order, one per ``beam_valid`` clock, at any spacing down to one clock
- a range sample's beams are complete before the next range sample's beam 0, and a ping's range samples run from 0 in order
- ``beam_last_range`` is set on beam 63 of the ping's last range sample
- ``beam_ping``, ``beam_ping_flags``, ``beam_links_out`` and ``beam_tx_remainder`` on beam 63 of a group's last range sample are the values for that group's packets
- every beam of a ping arrives after that ping's ``sync_strobe``, and the first beam of each group before the next one

Control datagrams
-----------------

Request
~~~~~~~

The request layout is the specification's. A datagram is executed only if its payload is at least 8 bytes, its magic is 0x4D43, its opcode is 1, 2 or 3, its count is at most 127 and its payload holds at least ``8 + 8 x count`` bytes. Payload bytes past the last entry are ignored, so are bytes past the first 1,024 of a payload. Opcodes 1 and 2 carry register entries. Opcode 3 carries resend entries, which are checked and executed the same way, in order, and answered by the ping store (see the ping store part).

A frame that ends before its 12-byte source address is complete gets no reply and is not counted.

Reply
~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 8
     - the request's first 8 payload bytes (magic, opcode, count, sequence number), zero where the request was shorter
   * - 8
     - 1
     - datagram status, below
   * - 9 + 5i
     - 1
     - status of entry ``i``, below
   * - 10 + 5i
     - 4
     - read data of entry ``i``. Zero for a write

Only a datagram with status 0 has entry results, one per entry. Every other reply is 9 bytes long. The longest reply is 644 bytes.

.. list-table::
   :header-rows: 1

   * - Datagram status
     - Meaning
     - Executed, reply stored
   * - 0
     - executed, every entry has its own status
     - yes
   * - 1
     - bad magic
     - no
   * - 2
     - opcode other than 1, 2 or 3
     - no
   * - 3
     - payload shorter than 8 bytes, or too short for its count
     - no
   * - 4
     - count above 127
     - no
   * - 6
     - repeat, not executed. The datagram is a repeat (below) whose reply is no longer stored
     - no

A datagram gets the first status that applies, checked in this order: payload under 8 bytes (3), magic (1), opcode other than 1, 2 and 3 (2), count above 127 (4), payload too short for the count (3). Datagram status 5 is no longer sent. The repeat rule is applied only to a datagram that passes these checks, so a malformed datagram is always answered with its error, even if its sequence number matches.

.. list-table::
   :header-rows: 1

   * - Entry status
     - Meaning
   * - 0
     - done
   * - 2
     - read of an unmapped address (data 0xDEADBEEF), write to a read-only or unmapped address (ignored)
   * - 3
     - commit refused: the named ping has started, or the spare ping period is shorter than ``TX_LEAD + BASE_LAG + WINDOW + 3``. Nothing changes
   * - 4
     - value out of range, nothing changes. See value ranges

A resend entry takes the status and data word of the ping store's entry result (0, 4, 5, 6, 7 or 8, with the slot word), whose meanings are given in the ping store part.

Repeated sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps a host table of four entries. An entry holds a host's source MAC, IP address and UDP port and the sequence number L of that host's last executed datagram. The engine also keeps one stored reply, the reply of the last executed datagram of any host.

A datagram that passes the checks above (status 0 so far) from a host in the table is a repeat if its sequence number s is L or up to 1,023 behind it, in serial number arithmetic on the 32-bit field:

.. math::

   (L - s) \bmod 2^{32} < 1024

A repeat is never executed, whatever its entries are. If it carries the host and sequence number of the stored reply, that reply is sent again byte for byte. Otherwise the reply is the 9-byte header with datagram status 6.

Every other datagram with status 0 is executed. This covers a host not in the table, a sequence number 1 to 2^31 ahead of L, and one more than 1,023 behind L (a host that restarted its numbering). After the execution the host's entry holds s. A host not in the table takes a free entry, or else the entry whose last execution is the oldest, and that host is forgotten. A rejected datagram (status 1 to 4) neither consults nor changes the table or the stored reply. A ``clk_dsp`` reset clears both.

The rule gives these outcomes for the cases that a network and several hosts produce:

.. list-table::
   :header-rows: 1

   * - Datagrams in arrival order
     - Last datagram
   * - host A's N, then N again (a retransmission after a lost reply)
     - the stored reply of N
   * - host A's N, N + 1, then N again (a late retransmission)
     - not executed, status 6
   * - host A's resend N, status poll N + 1, resend N again
     - not executed, status 6. No second set of resent packets or end answers
   * - host A's N, host B's M, host A's N again
     - not executed, status 6, because the stored reply is B's
   * - host A's N, host B's M, host B's M again
     - the stored reply of M
   * - host A's N and four other hosts executed after it, then A's N again
     - executed again, because A's entry was replaced (a limit of the table)
   * - host A's N, then N - 1,024
     - executed

A host that restarts its numbering is executed again only if its new numbers lie more than 1,023 behind its last one or ahead of it. A host that restarts at 0 after fewer than 1,024 datagrams gets status 6 for its first new ones, until its numbers pass L, unless four other hosts have pushed it out of the table or a reset has cleared it.

Note that a host learns from status 6 only that the datagram was executed before. Its entry results are lost with the earlier reply, and a host that needs them must read the state again with a new datagram.

``RX_DATAGRAMS`` counts every datagram with a complete source address, rejected and repeated ones included.

Registers
---------

The register map and reset values are the interface document's. The following rules are the host path's own.

Value ranges
~~~~~~~~~~~~

Numeric settings are checked on the whole 32-bit value written. A value outside its range is refused with entry status 4 and nothing changes. Other registers take the bits of their fields and ignore the rest.

.. list-table::
   :header-rows: 1

   * - Register
     - Accepted values
   * - ``ALIGN_LATENCY``
     - 4 to 24
   * - ``PING_PERIOD``
     - 0 to 65,532, a multiple of 4
   * - ``WINDOW``
     - 1 to 16,384, the range samples of a ping store slot
   * - ``TX_LEAD``
     - 24 to 255
   * - ``BASE_LAG``
     - 0 to 62
   * - ``TX_OFFSET[s]``
     - 0 to 144,000
   * - ``SHIFT[s]``
     - 0 to 31

Side effects
~~~~~~~~~~~~

- A write to ``CONTROL`` sets the ping enable from bit 0 and pulses ``restart_request`` with bits 7:4 for one clock. Bits 7:4 read as zero.
- An accepted write to ``ALIGN_LATENCY`` pulses ``restart_request`` with all four bits.
- ``LINK_DELAY[k]`` only sets ``link_delay``. It takes effect at the next restart of the link.
- An accepted write to a committed register or to the steering table sets ``spare_dirty`` (``COMMIT`` bit 30).
- An accepted ``COMMIT`` write sets ``commit_ping`` and ``commit_pending`` (``COMMIT`` bit 31). A later accepted commit replaces it.
- A rising edge of the ping enable restarts the live sequence number at 0.
- Steering table reads return ``table_rdata`` for the address, which is the spare value.

Read timing
~~~~~~~~~~~

A register read returns every field of the word as it stood in the clock that ends at the read's sample edge, one edge after its execute edge E. The read data leaves the register file five edges after E and reaches the control engine on the next edge, through the answer register in ``host_path``. If ``access_start`` is high in the clock that ends at edge A, E is A + 3, one edge more than before the register file took the request into port registers of its own. Counters and status bits are therefore a few clocks old when they are sampled, which the host cannot tell from the datagram timing anyway. A steering table read takes ``table_rdata`` as it stood at E + 4.

Counters
~~~~~~~~

``TX_PACKETS`` counts live beam packets whose last byte the MAC has taken, and neither resent nor rolled-back ones. ``TX_DROPPED`` counts live packets dropped whole, because ``beam_tx_room`` was low when they were due or because their group was overtaken in the packet buffer before or while they were written (rolled back with ``beam_tx_abort``). Both wrap at 2^32 and clear on reset. The live sequence number counts every live packet, sent or dropped, so a dropped packet leaves a gap.

``TX_LOST`` reads the MAC's count of beam packets that it took whole but lost to a reset of its transmit clock. A packet in ``TX_PACKETS`` either reaches the line whole or is counted there, once. Over a span without a ``clk_dsp`` reset, with the MAC quiet at both ends, ``TX_PACKETS + TX_DROPPED`` grows by the sequence numbers used and ``TX_DROPPED + TX_LOST`` by those that never reach the host.

Where requests meet
-------------------

Commit and sync
~~~~~~~~~~~~~~~

The beam path takes the spare set, the steering table and the commit at its sync edge S, and raises ``sync_strobe`` with the new ``ping_number`` and ``swap_event`` on the clock after S. A write takes effect at its execute edge W, and a table write is presented to the steering table in the clock that ends at W.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - write with W before S
     - in the set taken at S. A commit for the ping starting at S is taken
   * - write with W = S, S + 1 or S + 2
     - in the next set. ``spare_dirty`` stays set. A commit for the ping that has just started is refused (status 3) and undone, leaving ``commit_pending`` cleared if the sync swapped and as before otherwise
   * - write with W later than S + 2
     - in the next set, checked against the new ping number
   * - write and ``swap_event``
     - the write wins over the clear of ``spare_dirty`` and ``commit_pending``. The register file clears them on edge S + 2, and an accepted write that took effect on S or S + 1 sets its bit again in its confirm step, three edges after W, unless that step refuses the commit

A commit for a ping that starts later is never affected. A commit write that meets a sync in any way counts as made after it.

Other meetings
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - ``PPS_SECONDS`` write on the edge at which the timer takes a PPS edge, one clock after ``pps`` rises
     - the write counts as made just before the edge: the register holds the written value plus one
   * - ``sync_strobe`` in the clock in which the timer takes a PPS edge
     - the sync is stamped with the new second and tick 0
   * - register read and ``sync_strobe``
     - ``PING_NUMBER`` and ``STATUS`` give the new ping if ``sync_strobe`` was high in the clock that ends at the read's sample edge or earlier. ``COMMIT`` gives the state after the swap if the sample edge is S + 3 or later
   * - register read after a register write
     - the read, in a later datagram, sees the write and its confirm step, because an access starts more than ten clocks after the previous one has finished
   * - a write to ``DEST_*`` while a beam packet is on its way
     - the packet keeps the address it started with. The next packet takes the new one
   * - two datagrams
     - executed one after the other in arrival order, each answered before the next is taken
   * - register access and beam packets
     - independent, no order
   * - reset during a datagram or its reply
     - the datagram is not executed, or its reply is cut off. Entries already executed stay executed. The host table and the stored reply are cleared

Beam packets
------------

A packet is the 14-byte prefix (``DEST_MAC``, ``DEST_IP``, ``DEST_PORT``, source port 0x4D42) followed by the specification's 32-byte header and ``256 x count`` payload bytes, where count is 5 except in the last packet of a ping whose window is not a multiple of 5. Header fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Source
   * - sector
     - 0 to 3, sent in that order for each group of range samples
   * - ping number
     - ``beam_ping``
   * - sequence number
     - live sequence number, see counters
   * - first range sample, range samples
     - the group's
   * - flags
     - bits 6:0 from ``beam_ping_flags``, bit 7 set if ``beam_saturated`` of this sector was set on any beam of the group
   * - PPS seconds, ticks
     - the time stamp of the latest sync, taken at the group's first beam
   * - transmit offset remainder
     - this sector's 12 bits of ``beam_tx_remainder``, sign-extended
   * - links out of use
     - ``beam_links_out`` in bits 3:0
   * - beams
     - 64
   * - reserved
     - 0

The payload order, the magic, the header version and the flag bits are the specification's (Beam packets). In a live packet flag bits 1 (resent) and 2 (truncated) are always clear, because this image never cuts a packet short.

PPS time stamps
---------------

The ``pps_in`` pin passes a two-flop synchronizer at the pin and the PPS timer's own register, so a rise that the pin's first flop samples at ``clk_dsp`` edge E0 counts at edge E0 + 3. At that edge ``PPS_SECONDS`` steps by one and the tick count restarts at 1. A level that is already high when the reset ends is not an edge, and a pulse counts once however long it is.

A ping is stamped at the ``clk_dsp`` edge that takes ``sync_strobe``. That is the edge at which the sample clock pins rise for period ``n_s``, the first rise after the ping marker. The stamp holds:

.. list-table::
   :header-rows: 1

   * - Header field
     - Value
   * - PPS seconds
     - ``PPS_SECONDS`` after the stamping edge
   * - ticks
     - ``clk_dsp`` edges from the edge at which the latest PPS rise counted to the stamping edge, 0 when they are the same edge. Before the first counted rise after a reset, the count runs as if a rise had counted at the tenth ``clk_dsp`` edge after ``reset_n`` rises, or after PLL A locks if that comes later

Every live packet of a ping carries the stamp of its own sync, and so does every resent packet of it. Ticks count the 96 MHz made from the sample reference, are not corrected by PPS and wrap after 2^32 (44.7 s).

LEDs
----

.. list-table::
   :header-rows: 1

   * - LED
     - Dark
     - Blinking, 1.4 Hz
     - Steady
   * - ``led[k]``
     - link of board ``k`` not locked
     - locked, not in use
     - in use
