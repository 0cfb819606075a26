==============
Host path
==============

The host path is the part of ``clk_dsp`` that faces the network. It executes control datagrams against the register file, keeps the spare set and the commit for the beam path, turns the beam stream into beam packets and time stamps ping syncs against PPS. Everything runs on ``clk_dsp`` with one reset, and nothing in it waits for the beam path, so a stalled MAC can cost packets but never beams. The ports, reply format, status codes and the outcome of every meeting of requests are in the host part of the interface document.

The unit ``host_path`` (``rtl/host/``) holds five blocks:

.. list-table::
   :header-rows: 1

   * - Block
     - File
     - Job
   * - Control engine
     - ``control_engine.v``
     - takes a datagram into its buffer, checks it, replays the stored reply or executes the entries, sends the reply
   * - Register file
     - ``register_file.v``
     - every register of the map, value ranges, the commit rule, steering table access
   * - Packetizer
     - ``packetizer.v``
     - packet buffer, group tracking, packet headers, room check and drops
   * - PPS timer
     - ``pps_timer.v``
     - PPS edge, seconds, ticks, the time stamp of each sync
   * - Output FIFO
     - ``stream_fifo.v``
     - 16 bytes after each fixed-latency byte pipeline, so that ``reply_ready`` and ``beam_tx_ready`` can stall it

The LED display sits in ``host_path.v`` itself.

Control datagrams
=================

A datagram is taken in whole before anything is executed, because a datagram whose count is too large for its length must not be executed at all. The engine drops ``rx_ready`` from the last byte of a datagram until the last byte of its reply has left, so datagrams are executed and answered strictly one after the other, in arrival order. The MAC's receive FIFO holds the next datagrams meanwhile.

The datagram buffer is one EBR used as 2,048 x 8:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Use
   * - 0x000 to 0x3F7
     - entries of the datagram being taken in, 127 x 8 bytes
   * - 0x400 to 0x683
     - the stored reply, at most 9 + 5 x 127 = 644 bytes
   * - 0x700 to 0x708
     - the reply of a rejected datagram, 9 bytes

The source address and the 8-byte header are kept in registers as they arrive, and so is the source and sequence number of the last executed datagram. After the last byte the engine checks the header, then either sends the stored reply again or writes the reply header into the stored area and executes the entries one by one. Each entry is read back from the buffer (8 bytes), handed to the register file, and its 5-byte result is written behind the reply header. The reply then goes out through the prefix mux and the buffer's read port.

A rejected datagram (bad magic, bad opcode, too short, too many entries) gets its header and status written into the separate rejected area, so the stored reply of the last executed datagram survives it, and a repeat of that datagram is still answered from the store.

Measured in the unit testbench, with the MAC taking every byte at once:

.. list-table::
   :header-rows: 1

   * - Step
     - Clocks
   * - taking in a datagram of 20 + 8 x count bytes
     - 1 per byte
   * - checks, reply header and pipeline
     - about 17
   * - register read entry
     - 20
   * - register write entry
     - 22
   * - steering table read entry
     - 26
   * - sending the reply of 23 + 5 x count bytes
     - 1 per byte

A full datagram of 127 table reads therefore takes about 1,036 + 3,300 + 658 clocks, 52 us, from its first byte to the last byte of its reply.

Register access and the sync
============================

An access goes through decode, execute and, for a write, two more confirm steps. A write takes effect at its execute edge. The steering table port is driven so that ``table_we`` is presented in the clock that ends at that edge, which is when the beam path's steering table takes it in, so register and table writes of one datagram always land in the same spare set.

The beam path samples the spare set, ``commit_pending`` and ``commit_ping`` at its sync edge S and raises ``sync_strobe``, the new ``ping_number``, ``ping_running`` and ``swap_event`` together in the clock after S. For a write with execute edge W:

.. list-table::
   :header-rows: 1

   * - Case
     - What the beam path took
     - What the register file does
   * - W < S
     - the write, in the set of the new ping
     - nothing more. A commit was checked against the ping before, so a commit for the starting ping is taken
   * - W = S
     - the set without the write
     - sees ``sync_strobe`` in the second confirm step. An accepted commit is checked again against the new ping and refused and undone if that ping has started. A spare or table write keeps ``spare_dirty`` set although ``swap_event`` cleared it
   * - W = S + 1
     - the set without the write
     - same as W = S, because the execute step's commit check uses a ping number registered two edges earlier (for timing)
   * - W > S + 1
     - the set without the write
     - the commit check already sees the new ping number. A write in the clock of ``swap_event`` wins over its clear

So a commit write that meets a sync in any way counts as made after the sync, and every write lands wholly in one set. A refused commit after an undo leaves ``commit_pending`` as it was before the write, cleared if the same sync swapped.

The period check of the commit uses the sum ``TX_LEAD + BASE_LAG + WINDOW + 3`` in a two-clock pipeline. Two accesses are always more than ten clocks apart, so a commit sees every earlier write of its datagram.

Beam packets
============

The beam stream carries beam ``b`` of one range sample for all four sectors in one ``beam_valid`` clock, with no back-pressure. The packetizer writes it into a ring of eight range slots, slot ``r mod 8`` holding range sample ``r`` of the four sectors as one 128-bit word per beam. Range samples are collected in groups of five, fewer at the end of a ping. When beam 63 of a group's last range sample arrives, the group falls due and its header fields are taken: the ping number, ping-level flags (bits 6 to 0 of ``beam_ping_flags``), links-out mask and transmit offset remainders of that last beam, the OR of ``beam_saturated`` over the group for flag bit 7, and the PPS stamp of the latest sync, taken at the group's first beam.

The sender takes a due group and makes four packets, sector 0 to 3. Before each packet it waits until every byte of the previous one has been taken by the MAC and then samples ``beam_tx_room``. With room it latches the destination registers and streams the 14-byte MAC prefix, the 32-byte header and the payload, range-major, then beam, then I and Q. Without room the packet is dropped whole and counted. A dropped packet still uses up a sequence number, so the host sees the gap. A packet whose last byte the MAC has taken counts as sent here even if the MAC loses it later to a reset of its transmit clock. The MAC counts such packets itself and ``TX_LOST`` reads that count, so the host can tell a lost packet from a dropped one. The destination registers are latched at the start of each packet, so a host write never tears one.

Each packet takes 14 + 32 + 256 x count bytes at one byte per clock, 1,326 clocks for a full packet, and a group of four takes about 5,340 clocks. A slot is rewritten eight range samples after it was written. At the beam path's pace of one range sample per output period, range sample ``first + 8`` starts about 9,700 clocks after its group fell due, which leaves about 4,400 clocks for the MAC to stall within a group. A group whose unsent packets would be overwritten (range sample ``first + 8``, or a new ping's range sample 0) is overtaken: its packets that have not started are dropped and counted. A packet already on its way is finished, and bytes it reads after the overwrite belong to the newer range sample. This needs ``beam_tx_ready`` low for thousands of clocks after ``beam_tx_room`` was given, which the MAC's room rule excludes.

Memory sizing
=============

Packet buffer, by storage: 8 slots x 64 beams x 4 sectors x 32 bits = 65,536 bits, which is four EBRs of 512 x 32 (as 512 x 36). By port bandwidth: a beam can arrive on every clock and carries 128 bits, so the write side needs 128 bits per clock, four 36-bit write ports, which is again four EBRs. The read side needs 32 bits every four clocks. A plain double buffer of five range samples would need 640 words per sector and eight EBRs, so the ring of eight slots halves the count.

Datagram buffer, by storage: 1,016 + 644 + 9 = 1,669 bytes in 2,048. By port bandwidth: one byte per clock in and one out, so one EBR with one write and one read port.

Both memories have the EBR output register behind the registered read. Yosys 0.69 leaves ``REGMODE`` at ``NOREG`` and places that register in the fabric, so the EBR clock-to-out path ends on a flip-flop with no logic in between.

PPS timer
=========

The PPS input is already synchronized. Its rising edge increments the seconds count, which the host can also write, and restarts the tick count, which otherwise runs freely and wraps after 44.7 s. At ``sync_strobe`` the seconds and the ticks since the last edge are latched as the ping's time stamp. A sync that falls in the clock of a PPS edge is stamped with tick 0 of the new second.

The packetizer takes the stamp at the first beam of a group. The last range sample of a ping is formed at least one output period before the next sync, so the stamp is always that of the group's own ping.

LEDs
====

``led[k]`` shows board ``k``: dark while its link is unlocked, blinking at 1.4 Hz (bit 25 of a free-running counter) while locked but not in use, steady once in use.

Reset
=====

The ``clk_dsp`` reset clears the unit as the specification's reset table asks. Every register returns to its reset value, ``TX_PACKETS``, ``TX_DROPPED``, ``RX_DATAGRAMS`` and ``PPS_SECONDS`` to zero and the ping enable to 0. ``TX_LOST`` and the other MAC counters are cleared by the same reset in the MAC. The stored reply is forgotten, so a repeat of a datagram executed before the reset is executed again. A beam packet or reply on its way is cut off, which is safe because the same reset clears the MAC's transmit FIFO. ``rx_ready``, ``reply_valid`` and ``beam_tx_valid`` are low throughout the reset, and a datagram byte offered in the first clock after it is taken. After the reset the packetizer waits for range sample 0 of a ping before it collects a group. The link restarts that the reset implies come from the reset itself at the top level, not from ``restart_request``.

Out-of-context results
======================

``rtl/host/ooc.sh`` synthesizes ``host_path`` alone with ``synth_ecp5 -nowidelut`` and places and routes it out of context at 128 MHz. Utilization:

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4
     - FF
     - CCU2C
     - EBR
     - Multipliers
   * - register file
     - 1,789
     - 846
     - 90
     - 0
     - 0
   * - control engine
     - 693
     - 683
     - 122
     - 1
     - 0
   * - packetizer
     - 551
     - 908
     - 76
     - 4
     - 0
   * - PPS timer
     - 128
     - 129
     - 32
     - 0
     - 0
   * - whole unit (flattened)
     - 3,281
     - 2,622
     - 370
     - 5
     - 0

The per-block rows come from a run without flattening, so they do not add up exactly to the flattened total. They were taken before ``TX_LOST`` was added, which raised the flattened count from 3,249 to 3,281 LUTs with no other change than one more 32-bit input to the read mux. The register file is mostly the read mux over about 1,730 bits of registers and counters, at one LUT per input bit because ``-nowidelut`` rules out the wide multiplexers. The requirements give 3,000 LUTs and 8 EBRs for the requantizer and packetizer and 2,500 LUTs and 2 EBRs for registers, PPS, health and flash. The packetizer alone is 551 LUTs and 4 EBRs. Registers, control engine and PPS come to about 2,610 LUTs and 1 EBR, about 110 LUTs over the second line before the flash programmer and temperature readout are added. The control engine could also be booked against the MAC line.

Fmax of ``clk`` on four seeds, target 128 MHz, with ``TX_LOST`` (132.8, 139.0, 133.6 and 136.3 MHz before it):

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax
   * - 1
     - 135.9 MHz
   * - 2
     - 133.6 MHz
   * - 3
     - 141.1 MHz
   * - 4
     - 138.1 MHz

The paths that set it on the way there were the output credit check, the header byte placement, the period check and the read mux. Each was fixed by registering a step: a counter of bytes in flight replaced a popcount and compare, header bytes are placed by a decoded position, the period sum and the ping-started compare are registered, and the read mux is split into a registered 16-to-1 stage and an 8-to-1 stage.

Verification
============

``tests/unit/host/run.py`` builds the Icarus testbench ``tb_host_path.v`` and runs seventeen scenarios. The testbench plays files of timed events, beams and datagrams, drives the MAC side with random stalls and with a model of MAC resets, models the steering table with its three-clock read, and logs every transfer. It also logs an error for any unknown control output, any unknown byte on a valid transfer and any port active during a reset, and the runner fails the scenario on either. The runner checks the logs and prints ``N passed, N failed``:

- reset values of every register, read in the first clock after a reset
- writes and reads of every writable register, their outputs, link delay layout and restart pulses
- mixed write and read datagrams with steering table writes and reads at both ends of the table
- unmapped and read-only addresses, and value ranges at both edges
- malformed datagrams (bad magic, bad opcode, short header, count too large for the length, count above 127, a malformed one reusing the last sequence number) and trailing bytes
- repeated sequence numbers: the stored reply, another port, a read repeated after its register changed, a refused resend
- the commit rule, with syncs placed on the execute edge, one edge before and one after it, with and without a swap, and the period check at its limit
- PPS seconds counting, host write, a long pulse
- beam packets byte for byte against the model's encoder, at the beam path's pace and back to back, with flags, saturation, links and remainders, with the MAC stalling 10 % of clocks
- sequence numbers running on across pings and restarting when the ping enable is set again
- drops without room, counted, with sequence gaps
- a reset in mid-packet and in mid-datagram, with traffic in the first clock after it
- overtaken groups under a MAC that stalls 60 % of clocks
- lost packets against the sequence numbers: three MAC resets, one while a packet is half taken, one just after a packet was taken whole, and one so long that three groups find no room. Every handed packet carries the sequence number of its place in the ping, and the numbers missing at the host are exactly the dropped and the lost packets, as ``TX_PACKETS``, ``TX_DROPPED`` and ``TX_LOST`` say

All seventeen pass. Six bugs planted by hand were each caught: the repeat rule ignoring the source port, I and Q swapped in the packet buffer, the confirm step not keeping ``spare_dirty``, the commit not checked again after a sync, a dropped packet that takes no sequence number (the no-room and lost-packet scenarios), and ``TX_LOST`` reading another counter (the reset-value and lost-packet scenarios).

The MAC reset model loses the packet it had taken part of and the last whole packet if that ended less than 1,100 clocks before the reset. This is a stand-in for the MAC's own rule, which the Ethernet unit test checks. Not covered here: the unit against the real beam path and MAC (the top-level testbench's job), and payload bytes of a packet that a group overtakes while it is being sent (the test only checks that counts stay consistent).
