Host path
=========

The host path is the part of ``clk_dsp`` that faces the network. It executes control datagrams against the register file, keeps the spare set and the commit for the beam path, turns the beam stream into beam packets and time stamps ping syncs against PPS. Everything runs on ``clk_dsp`` with one reset, and nothing in it waits for the beam path, so a stalled MAC can cost packets but never beams. The ports, reply format, status codes and the outcome of every meeting of requests are in the host part of the interface document.

The unit ``host_path`` (``rtl/host/``) holds five blocks:

.. list-table::
   :header-rows: 1

   * - Block
     - File
     - Job
   * - Control engine
     - ``control_engine.v``
     - takes a datagram into its buffer, checks it, looks its host up in the host table, replays the stored reply or executes the entries, sends the reply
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
-----------------

A datagram is taken in whole before anything is executed, because a datagram whose count is too large for its length must not be executed at all. The engine drops its ready from the last byte of a datagram until the last byte of its reply has left, so datagrams are executed and answered strictly one after the other, in arrival order. The MAC's receive FIFO holds the next datagrams meanwhile. The engine takes the stream through a register stage with a skid slot (``stream_register.v``), so ``rx_ready`` at the port is a flop and two bytes of the next datagram can wait there. Run 08 seed 1 missed ``clk_dsp`` at 86.7 MHz on the path from the engine's reset through the old combinational ``rx_ready`` into the read side of the MAC's receive FIFO, 6.1 ns of route and five LUT levels.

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

The source address and the 8-byte header are kept in registers as they arrive. After the last byte the engine checks the header and looks the host up in its host table (below), then sends the stored reply again, writes a status 6 header into the rejected area, or writes the reply header into the stored area and executes the entries one by one. Each entry is read back from the buffer (8 bytes), handed to the register file, and its 5-byte result is written behind the reply header. The reply then goes out through the prefix mux and the buffer's read port.

The byte position in the frame is kept as five flags (source MAC, source IP, source port, header, entry area) and an entry address counter. The flags are set a byte ahead from the byte count, so a byte is steered into its register or into the buffer by a flop, and the buffer write meets no compare or subtraction. In the same way the entry loop keeps a count of the entries still to run and a flop for the last one, so the end of the loop is not an add and compare in front of the state register. Before this change both were a carry chain and five LUT levels into the state and the buffer write, the engine's worst paths in runs 05 and 06.

Register entries (opcodes 1 and 2) and resend entries (opcode 3) leave the engine on one access port. ``host_path`` starts the register file with a register entry and the ping store with a resend entry, and takes ``access_done``, ``access_status`` and ``access_rdata`` from the one it started. The port is held from ``access_start`` until the next one.

The register file, the health and flash unit and the ping store are placed apart, and the control engine drives all three. Each of them therefore takes the request into port registers of its own on the edge after ``access_start`` and decodes only from those. The three answers are chosen in ``host_path`` and the choice is registered before it reaches the engine. Together this costs two clocks per entry. Run 11 missed 96 MHz on ``clk_dsp`` on seed 3 at 92.5 MHz on a path that began at the engine's ``access_address`` flops, crossed 2.7 ns of route into the register file's range check, went on through the resend engine's entry logic and ended 1.9 ns of route later at the clock enable of the register file's ``value_ok`` flop (``range_ok`` in the netlist), 10.8 ns with six LUT levels. Before the change the same family of paths was the worst of the unit out of context on seed 1 (7.85 ns, below).

The health and flash unit's addresses are decoded twice, in that unit to take the access and in the register file to leave it alone, each from its own port registers. ``host_path`` adds only one LUT level between the engine and a port register: ``access_start && !access_resend`` into the register file, ``!access_resend`` into the health unit's ``port_selected`` and ``access_start && access_resend`` into the ping store, whose ports are otherwise unchanged. ``tests/unit/host/structure.py`` follows every path from the engine's access registers in the synthesized netlist and fails if one ends anywhere other than a port register, the answer register or the engine itself, or takes more than three levels. The host unit test plants a range check taken ahead of the port registers and expects the check to fail.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``access_start``
     - 1
     - one clock, the fields below are valid with it
   * - ``access_write``
     - 1
     - 1 for an opcode 1 entry, 0 for reads and resend entries
   * - ``access_resend``
     - 1
     - 1 for an opcode 3 entry
   * - ``access_entry``
     - 7
     - index of the entry in its datagram
   * - ``access_sequence``
     - 32
     - sequence number of the datagram
   * - ``access_address``, ``access_wdata``
     - 32, 32
     - entry bytes 0 to 3 and 4 to 7, big-endian. For a resend entry the ping number and ``{sector, first_range, count}``
   * - ``access_done``
     - 1
     - from the started unit through the answer register, one clock, at least three clocks after ``access_start``
   * - ``access_status``, ``access_rdata``
     - 8, 32
     - entry status and data with ``access_done``. The engine stores 0 as data for a write

The ping store answers resend entries 18 clocks after ``access_start`` at its own port, and the engine sees ``access_done`` one clock later (ping store part).

A rejected datagram (bad magic, bad opcode, too short, too many entries) gets its header and status written into the separate rejected area, so the stored reply of the last executed datagram survives it, and a repeat of that datagram is still answered from the store. A repeat answered with status 6 uses the rejected area in the same way.

Host table
~~~~~~~~~~

The repeat rule of the interface document needs the last sequence number of every host that may still retransmit, not only of the host that was served last. The engine keeps four entries in registers:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
   * - valid
     - 1
     - at the first execution of the entry's host, cleared by reset
   * - source MAC, IP address, UDP port
     - 96
     - when a host not in the table takes the entry
   * - last sequence number L
     - 32
     - at every execution of the host's datagram
   * - age
     - 2
     - at every execution. 0 is the entry executed last, 3 the one to replace

The ages stay a permutation of 0 to 3 from reset on, so the entry to replace is the one with age 3, and an entry that was never written is older than every written one. The stored reply always belongs to the entry of age 0 and its L, because both change only when a datagram is executed. The engine therefore keeps no separate source and sequence number for the stored reply, and a repeat gets the stored reply exactly when it hits the age 0 entry with s = L. The keys are written without reset, because an entry is read only while it is valid.

A lookup compares 96-bit keys against four entries and subtracts 32-bit numbers, which would be several LUT levels and a carry chain in one clock. It is pipelined instead over register stages that run on every clock from the registers of the datagram, which hold still from its last byte until the next datagram:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registered
   * - 1
     - six 16-bit compares per entry (MAC in three parts, IP in two, port)
   * - 2
     - hit per entry, the AND of its compares and its valid bit
   * - 3
     - any hit, L of the hit entry, whether the hit entry has age 0
   * - 4
     - L - s modulo 2^32, and the entry to write (the hit, or the entry of age 3)
   * - 5
     - repeat (a hit with bits 31:10 of the difference zero), repeat of the stored reply (a hit of age 0 with a zero difference), and the age of the entry to write
   * - 6
     - for each entry, whether its age is below that of the entry to write. Only the table write uses it, a clock after the decision

The engine waits three clocks in its replay check state for the fifth stage, so a datagram takes three clocks more than with the single stored host. An executed datagram writes its entry and the ages in the first step of the reply header, where the entry to write resets its age to 0 and every younger entry ages by one. Synthesized alone (``yosys -p "read_verilog rtl/host/control_engine.v rtl/host/stream_fifo.v; synth_ecp5 -top control_engine; stat"``), the engine grows from 742 to 1,076 LUT4, 141 to 157 CCU2C and 761 to 1,263 flip-flops with the table. ``rtl/host/ooc.sh build/host/ooc-table 1 128`` on seed 1 gave 124.72 MHz with the table (124.7 MHz before it, at ``95a4d38``), 6,830 LUT4, 933 CCU2C and 9,671 flip-flops. Its worst path (8.02 ns, 6.10 ns of it route) is not in the table. It starts at a port address register that yosys shares between the ping store and the health unit, runs through the health unit's port decode and ends at the enable of the register file's ``request_data``. Seeds 2 and 3 and the full device were not run with the table, and the other timing figures below are from before it.

Measured in the unit testbench, with the MAC taking every byte at once. An entry's figure is the growth of the datagram's time per added entry, less its five reply bytes. The two entry rows were measured before the port and answer registers and are given here with the two clocks that those registers add, counted from the RTL and not measured again:

.. list-table::
   :header-rows: 1

   * - Step
     - Clocks
   * - taking in a datagram of 20 + 8 x count bytes
     - 1 per byte
   * - checks, host table lookup, reply header and pipeline
     - about 20
   * - register or steering table read entry
     - 27
   * - register or steering table write entry
     - 25
   * - sending the reply of 23 + 5 x count bytes
     - 1 per byte

A full datagram of 127 reads therefore takes about 1,036 + 3,430 + 658 clocks, 53 us, from its first byte to the last byte of its reply.

Register access and the sync
----------------------------

An access is taken into the port registers, then goes through decode and execute, and then a write takes two settle steps and a confirm step, and a read five read steps. A write takes effect at its execute edge. The decode step turns the index of an accepted write into one flop per writable register (``write_select``), so each register's enable at the execute edge is that flop and the state, and the commit check where it applies. With the enables decoded from the index in the execute step, yosys built six or seven LUT levels from the index to the enables of ``link_delay`` and ``device_ip``, which missed 128 MHz out of context on one seed. ``table_we``, ``table_addr`` and ``table_wdata`` are registers loaded at the decode edge, so ``table_we`` is presented in the clock that ends at the execute edge, which is when the beam path's steering table takes it in. Register and table writes of one datagram therefore always land in the same spare set.

Register reads
~~~~~~~~~~~~~~

The read sources are spread over the whole die: the link counters beside the receivers at the left and right edges, the DDC, beam and requantizer counters, the MAC counters, the steering table and the register file itself. A read mux with the address decode in the same clock as the routes out and back does not close in the full device, so the read path is a tree in which every stage is one LUT level and a register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registers
   * - E - 3
     - the port registers take the request from the control engine
     - 66
   * - E - 2
     - the request is taken from the port registers, with its own copy of the 8-bit index for the select decode
     - 8
   * - E - 1
     - index decoded into three one-hot groups (bits 1:0, 3:2 and 7:4)
     - 16
   * - E
     - one select per address, the AND of one bit of each group
     - 89
   * - E + 1
     - the sample edge. Each pair of addresses ``2n`` and ``2n + 1`` is gated by its selects and ORed
     - 1,248
   * - E + 2, E + 3, E + 4
     - ORs of four, four and four words, down to one word for addresses 0x00 to 0x7F and one for 0x80 to 0xFF
     - 421, 160, 64
   * - E + 5
     - ``access_rdata`` from the OR of the two words, the table capture or 0xDEADBEEF
     - 32
   * - E + 6
     - the answer register in ``host_path``, which the control engine reads
     - 41

E is the execute edge. Unmapped addresses read as zero in the tree and are removed by synthesis, which leaves 1,248 of the 4,096 pair registers. The register space runs to 0xFF since the ping store's words at 0x0090 were added. Its last OR of two words is made in the step that loads ``access_rdata``, so the tree keeps its depth and the read timing below is unchanged. The select index is a copy of the access index with ``keep``, because yosys would otherwise merge the two and share the select decode with the access decode, two levels deep. ``tests/unit/host/structure.py`` checks the netlist for both.

A read returns every source as it stood in the clock that ends at the sample edge E + 1. A counter value is therefore five clocks old when it reaches ``access_rdata``, which is of no consequence for counters that the host polls. No earlier write of the same or an earlier datagram is missed, because the next access starts more than ten clocks after a write's confirm step.

The steering table read data is taken into a capture register on every clock. The read step takes the capture on edge E + 5, which holds ``table_rdata`` as it stood at E + 4, the fifth edge after ``table_addr`` changed. The port promises the data after three, so two clocks of margin remain as before.

Sync inputs
~~~~~~~~~~~

The beam path samples the spare set, ``commit_pending`` and ``commit_ping`` at its sync edge S and raises ``sync_strobe``, the new ``ping_number``, ``ping_running`` and ``swap_event`` together in the clock after S. The ping timing unit sits across the die and ``swap_event`` and ``ping_number`` feed deep logic (the clear of ``commit_pending`` and the 32-bit ping compare), so the register file registers all four on entry and sees them on edge S + 2. A write therefore has two settle steps before its confirm step. For a write with execute edge W:

.. list-table::
   :header-rows: 1

   * - Case
     - What the beam path took
     - What the register file does
   * - W < S
     - the write, in the set of the new ping
     - nothing more. A commit was checked against the ping before, so a commit for the starting ping is taken. The local swap clears ``commit_pending`` and ``spare_dirty`` on edge S + 2
   * - W = S or W = S + 1
     - the set without the write
     - the local swap clears ``commit_pending`` and ``spare_dirty`` on edge S + 2. The settle steps see the local sync, and the confirm step on edge W + 3 checks an accepted commit again against the new ping, refusing and undoing it if that ping has started. A spare or table write sets ``spare_dirty`` again
   * - W = S + 2
     - the set without the write
     - the write and the local swap meet on one edge and the write wins. The execute step sees the local sync, so the confirm step checks a commit again as above
   * - W > S + 2
     - the set without the write
     - the execute step's commit check sees the ping number raised three edges before W, which is already the new one

So a commit write that meets a sync in any way counts as made after the sync, and every write lands wholly in one set. A refused commit after an undo leaves ``commit_pending`` as it was before the write, cleared if the same sync swapped. For W = S or S + 1, ``commit_pending`` and ``spare_dirty`` are low for one or two clocks between the local swap and the confirm step. Nothing samples them there, because the beam path looks at them only at a sync edge and no read can run while the write's own access is under way.

The period check of the commit uses the sum ``TX_LEAD + BASE_LAG + WINDOW + 3`` in a two-clock pipeline. Two accesses are always more than ten clocks apart, so a commit sees every earlier write of its datagram.

The beam path makes the same check again at its sync, on the spare set as it stands in clock D. It used to add and compare the spare registers itself, which put two carry chains between these registers and its decision across the die, and in run 07 that path missed the committed seed. The register file now gives it ``spare_period_ok``, a flop that holds the check of the spare set in every clock. The check starts when an access is taken: the write data and a flag for each of the four registers that enter the check are registered then, two edges before the execute edge. In the decode clock the four values that the spare set will hold after the access are chosen (the taken data where the write is accepted, the register otherwise), the difference ``PING_PERIOD - WINDOW`` and the sum ``TX_LEAD + BASE_LAG + 3`` are registered side by side at the decode edge, and their compare at the execute edge, together with the register itself. Between accesses the same pipeline runs on the registers and gives the same result. A write that is refused, by its range or as a read-only address, never enters the check.

Beam packets
------------

The beam stream carries beam ``b`` of one range sample for all four sectors in one ``beam_valid`` clock, with no back-pressure. It comes from the requantizer across the die, and the packetizer compares its range and index in several levels, so ``host_path`` registers the whole stream (247 bits) once on entry. The packetizer writes each beam into its buffer from these registers and takes the range and index compares, with the header fields of the beam, into a second register stage, from which every group decision starts. A group therefore falls due two clocks after its last beam enters the unit. Neither delay changes anything else. In particular a group's first beam is taken more than one output period before the next ``sync_strobe``, so it takes the stamp of its own ping. The packetizer writes the stream into a ring of eight range slots, slot ``r mod 8`` holding range sample ``r`` of the four sectors as one 128-bit word per beam. Range samples are collected in groups of five, fewer at the end of a ping. When beam 63 of a group's last range sample arrives, the group falls due and its header fields are taken: the ping number, ping-level flags (bits 6 to 0 of ``beam_ping_flags``), links-out mask and transmit offset remainders of that last beam, the OR of ``beam_saturated`` over the group for flag bit 7, and the PPS stamp of the latest sync, taken at the group's first beam.

The sender takes a due group and makes four packets, sector 0 to 3. Before each packet it waits until every byte of the previous one has been taken by the beam stream multiplexer and then samples ``beam_tx_room``. The multiplexer can still hold up to 16 of those bytes, so a packet given room can wait for them at the MAC's queue, but it is never dropped for them. With room it streams the 14-byte MAC prefix, the 32-byte header and the payload, range-major, then beam, then I and Q. The prefix and header are loaded at every decision, sent or dropped, into a 46-byte shift register that moves out one byte per issue. The 46-way byte mux it replaces became the unit's worst path in the full device once the read tree was in (10.8 ns, listed as below), and loading on every decision keeps ``beam_tx_room`` off the enable of these 368 registers. The shift also comes a clock after its issue, from the issue registered, so the enable is a decode of the state and of one flop. An issue in the clock after another therefore takes the byte below the top. An enable decoded from the issue itself routed at up to 4.6 ns across the die to these registers (run 25). Without room the packet is dropped whole and counted, a clock later, so that ``beam_tx_room`` does not reach the counter's carry chain in the clock it is sampled. A dropped packet still uses up a sequence number, so the host sees the gap. A packet whose last byte the MAC has taken counts as sent here even if the MAC loses it later to a reset of its transmit clock. The MAC counts such packets itself and ``TX_LOST`` reads that count, so the host can tell a lost packet from a dropped one. The destination registers are loaded with the header at the start of each packet, so a host write never tears one.

Each packet takes 14 + 32 + 256 x count bytes at one byte per clock, 1,326 clocks for a full packet, and a group of four takes about 5,340 clocks. A slot is rewritten eight range samples after it was written. At the beam path's pace of one range sample per output period, range sample ``first + 8`` starts about 9,700 clocks after its group fell due, which leaves about 4,400 clocks for the MAC to stall within a group. A group whose unsent packets would be overwritten (range sample ``first + 8``, or a new ping's range sample 0) is overtaken: its packets that have not started are dropped and counted. A packet on its way at that moment is ended at once with ``beam_tx_abort`` on its last byte, the MAC's queue rolls it back, and it is counted as dropped, so no packet ever leaves with bytes of a newer range sample. This needs ``beam_tx_ready`` low for thousands of clocks after ``beam_tx_room`` was given, which the MAC's room rule excludes, and the host unit test forces it with a MAC that takes bytes far too slowly.

The packetizer's stream and the ping store's resent packets and end answers meet in ``beam_stream_mux``, which switches only between records and takes a live record first (ping store part). ``live_busy`` tells the ping store that a group is due or a live packet is on its way.

Memory sizing
-------------

Packet buffer, by storage: 8 slots x 64 beams x 4 sectors x 32 bits = 65,536 bits, which is four EBRs of 512 x 32 (as 512 x 36). By port bandwidth: a beam can arrive on every clock and carries 128 bits, so the write side needs 128 bits per clock, four 36-bit write ports, which is again four EBRs. The read side needs 32 bits every four clocks. A plain double buffer of five range samples would need 640 words per sector and eight EBRs, so the ring of eight slots halves the count.

Datagram buffer, by storage: 1,016 + 644 + 9 = 1,669 bytes in 2,048. By port bandwidth: one byte per clock in and one out, so one EBR with one write and one read port.

Both memories have the EBR output register behind the registered read. Yosys 0.69 leaves ``REGMODE`` at ``NOREG`` and places that register in the fabric, so the EBR clock-to-out path ends on a flip-flop with no logic in between.

PPS timer
---------

The PPS input is already synchronized at its pin, away from this unit, so the timer registers it once more before the edge logic. An edge therefore counts one clock after ``pps`` rises, which is far inside the uncertainty of the synchronizer. The rising edge increments the seconds count, which the host can also write, and restarts the tick count, which otherwise runs freely and wraps after 44.7 s. At ``sync_strobe`` the seconds and the ticks since the last edge are latched as the ping's time stamp. A sync that falls in the clock of a PPS edge is stamped with tick 0 of the new second.

The packetizer takes the stamp at the first beam of a group. The last range sample of a ping is formed at least one output period before the next sync, so the stamp is always that of the group's own ping.

We checked ``pps_timer.v`` against the following rules for a PPS that misbehaves. The top-level case ``pps_time_stamps`` covers a PPS that stops and resumes and an edge in the clock of a sync. The wrap of the ticks, a glitch and a PPS high at the end of the reset are covered by reading the RTL only.

- When PPS stops, the seconds count stops and the ticks run on. Syncs are then stamped with the last second and a tick count that passes 96,000,000 once an edge is overdue, which is how the host sees the outage.
- The ticks wrap after 2^32 clocks (44.7 s). After that a stamp alone no longer shows the outage, and the host must compare stamps across pings.
- When PPS returns, its first edge adds one to the seconds however many edges were missed, and restarts the ticks. The host writes ``PPS_SECONDS`` again after an outage.
- Every rising edge counts, so a glitch on the PPS line adds a second.
- A PPS that is high as the ``clk_dsp`` reset ends is not taken as an edge. The synchronizer at the pin leaves reset three clocks before the host path and has passed the level through by then.

LEDs
----

``led[k]`` shows board ``k``: dark while its link is unlocked, blinking at 1.4 Hz (bit 25 of a free-running counter) while locked but not in use, steady once in use.

Reset
-----

The ``clk_dsp`` reset clears the unit as the specification's reset table asks. Every register returns to its reset value, ``TX_PACKETS``, ``TX_DROPPED``, ``RX_DATAGRAMS`` and ``PPS_SECONDS`` to zero and the ping enable to 0. ``TX_LOST`` and the other MAC counters are cleared by the same reset in the MAC. The host table and the stored reply are cleared, so a repeat of a datagram executed before the reset is executed again. A beam packet or reply on its way is cut off, which is safe because the same reset clears the MAC's transmit FIFO. ``rx_ready``, ``reply_valid`` and ``beam_tx_valid`` are low throughout the reset, and a datagram byte offered in the first clock after it is taken. Inside the unit every ready follows its own part's reset in the same way: the control engine's, the beam stream multiplexer's ``live_ready`` and ``store_ready`` (DR-27) and the SDRAM controller's ``cmd_ready``, which stays low until its power-up sequence is done. The access port and the beam stream have no ready, and every part that takes them keeps its start or valid flop low in reset. After the reset the packetizer waits for range sample 0 of a ping before it collects a group. The link restarts that the reset implies come from the reset itself at the top level, not from ``restart_request``.

Each part takes ``rst`` through a synchronizer of its own: the datagram entry register, the control engine, the register file, the health and flash unit, the packetizer, the PPS timer with the beam stream entry and the LEDs, and the ping store. In run 07 the one reset net of the unit routed at 10 ns to the spare set registers, which the placer keeps near the beam path. The parts leave reset together, three clocks after ``rst`` is released, and a datagram byte offered from the release on is taken in the first clock after that. The unit test expects exactly that clock.

Out-of-context results
----------------------

``rtl/host/ooc.sh`` synthesizes ``host_path`` alone with ``synth_ecp5 -nowidelut`` and places and routes it out of context, at 128 MHz unless its third argument names another frequency. Utilization:

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4
     - FF
     - CCU2C
     - EBR
     - Multipliers
   * - register file
     - 1,801
     - 2,296
     - 90
     - 0
     - 0
   * - control engine
     - 696
     - 683
     - 122
     - 1
     - 0
   * - packetizer
     - 561
     - 1,086
     - 76
     - 4
     - 0
   * - PPS timer
     - 128
     - 130
     - 32
     - 0
     - 0
   * - beam stream entry and LEDs
     - 5
     - 277
     - 13
     - 0
     - 0
   * - whole unit (flattened)
     - 3,236
     - 4,498
     - 370
     - 5
     - 0

The per-block rows come from a run without flattening, so they do not add up exactly to the flattened total. The register file is mostly the read tree, about 1,590 LUTs and 1,590 registers over about 1,730 bits of registers and counters. The tree costs about the same LUTs as the two-stage mux it replaced (3,281 LUTs and 2,622 registers for the whole unit before) and about 1,450 more registers, of which the device has plenty. The beam stream entry and the packet header shift register (below) add another 430 registers. The requirements give 3,000 LUTs and 8 EBRs for the requantizer and packetizer and 2,500 LUTs and 2 EBRs for registers, PPS, health and flash. The packetizer alone is 561 LUTs and 4 EBRs. Registers, control engine and PPS come to about 2,630 LUTs and 1 EBR, about 130 LUTs over the second line before the flash programmer and temperature readout are added. The control engine could also be booked against the MAC line.

Fmax of ``clk`` on four seeds:

.. list-table::
   :header-rows: 1

   * - Seed
     - Target 128 MHz
     - Target 160 MHz
     - Before the read tree, target 128 MHz
   * - 1
     - 134.6 MHz
     - 134.6 MHz, fail
     - 135.9 MHz
   * - 2
     - 146.6 MHz
     - 146.6 MHz, fail
     - 133.6 MHz
   * - 3
     - 129.4 MHz
     - 129.4 MHz, fail
     - 141.1 MHz
   * - 4
     - 141.2 MHz
     - 141.2 MHz, fail
     - 138.1 MHz

The static placer and the router gave the same result for both targets, so the 160 MHz runs show no more than that the unit does not reach 160 MHz. Out of context the unit is now limited by the packetizer's group tracking and sequence number update, from the entry registers of the beam stream through the range and index compares, the group decisions and an adder, 7.4 to 7.7 ns with 2.7 to 2.9 ns of logic, all between registers of this unit. Seed 3 passes 128 MHz by 1.4 MHz only.

The table above is the unit before the resend entries, the period check for the sync and the reset copies. With them the first runs missed 128 MHz: at 116.9 MHz on seed 1 when the period sum was formed in one clock from the multiplexed values (index compare, multiplexer and two adders), at 124.0 and 126.2 MHz (seeds 1 and 2 of two different runs) on the write enables decoded from the index in the execute step, and at 117.3 MHz on seed 4 from ``beam_tx_room`` into the drop counter's carry chain. After the changes described above (the check in three steps, ``write_select``, drops counted a clock late, the engine's positions and last-entry flop) the unit gives:

.. list-table::
   :header-rows: 1

   * - Seed
     - Target 128 MHz
     - Worst path
   * - 1
     - 134.8 MHz
     - packetizer, beam stream entry through the sequence number adder
   * - 2
     - 143.1 MHz
     - packetizer, group tracking through the sequence number adder
   * - 3
     - 136.9 MHz
     - packetizer, last-range flag to the payload index enable
   * - 4
     - 142.5 MHz
     - packetizer, packet decision through the sequence number adder

Utilization is 3,308 LUT4, 406 CCU2C, 4,608 flip-flops and 5 EBRs. The control engine and the register file no longer set the unit's worst path on any of the four seeds.

With the ping store and its SDRAM controller inside ``host_path``, and before the host changes above were merged with it, the unit (5,716 LUT4, 13 EBRs) misses 128 MHz on all three seeds run: 126.2, 117.5 and 123.6 MHz on seeds 1, 2 and 3. The worst path is the SDRAM controller's activate decision on seeds 1 and 2 (7.92 and 8.51 ns) and the control engine's receive side on seed 3 (8.10 ns). The packetizer's send decision had been the worst path on two seeds (8.69 ns into its drop counter and sequence adder), and it now counts drops a clock late and compares ``drained`` before its register. The ping store's own figures are in its part.

The paths that set it on the way there were the output credit check, the header byte placement, the period check and the read mux. Each was fixed by registering a step: a counter of bytes in flight replaced a popcount and compare, header bytes are placed by a decoded position, the period sum and the ping-started compare are registered, and the read mux is now the tree above.

Access port entry
~~~~~~~~~~~~~~~~~

Run 11 showed the access port path in the full device (seed 3, above). We timed ``rtl/host/ooc.sh`` at 128 MHz on seeds 1 to 3 at the commit before the port registers and after them, with the ping store inside the unit:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - Worst path before
     - After
     - Worst path after
   * - 1
     - 127.3 MHz
     - ``access_address`` to the register file's ``request_address`` enable, 7.85 ns
     - 124.7 MHz
     - packetizer, beam stream entry to the enable of ``pending_count``, 8.02 ns
   * - 2
     - 126.4 MHz
     - SDRAM controller, ``slot_write`` to the ``issue_address`` reset, 7.91 ns
     - 118.6 MHz
     - packetizer, beam stream entry through the lost-group compare, 8.43 ns
   * - 3
     - 116.1 MHz
     - SDRAM controller, ``write_blocked`` to the ``issue_address`` reset, 8.61 ns
     - 119.2 MHz
     - packetizer, beam stream entry through the lost-group compare, 8.39 ns

No access port path is the worst on any seed after the change. The unit still misses 128 MHz on all three seeds, now on the packetizer's group tracking from the beam stream entry registers (4 to 6 LUT levels and a carry chain, 5.5 to 6.3 ns of route), which the change does not touch. That path was already the unit's limit before the ping store was added (above), and seeds 2 and 3 place it worse than before. A first version of the change, with the health address decode still in ``host_path``, gave 124.9, 123.1 and 128.9 MHz on the same seeds, with the packetizer, the store writer and the control engine's ``read_issue`` as the worst paths, so we read the spread as placement rather than a cost of the port registers. Utilization went from 6,491 to 6,512 LUT4, 893 to 897 CCU2C and 9,019 to 9,163 flip-flops. nextpnr reports only the worst path per clock, so other access port paths after the change were not listed, and the full device was not placed and routed with it.

Group tracking
~~~~~~~~~~~~~~

At ``8759c0a`` the unit still missed 128 MHz on all three seeds, each on a different path. We read nextpnr's critical path of every run, and listed the other long paths with a copy of ``rtl/host/full_paths.py`` set to 128 MHz (not committed). Its sums came out up to 0.7 ns below nextpnr's out of context, so it served only to rank paths, and every figure below is nextpnr's. We then took the causes one at a time:

- **Packetizer group tracking.** The group decisions ran from the beam stream entry registers through the index and range compares, ``group_due`` and ``pending_lost`` into the 32-bit sequence number adder, and through a 16-bit subtraction and compare (``beam_range - first == 8``) into the overtaken bits. The packetizer now registers the index and range compares and the header fields of every beam a clock behind the buffer write, so each decision starts from flops. The overrun test compares the range with ``first + 8``, formed when the group opens and carried with it into the pending and working registers, ``position == 4`` is a flop of its own, and the sequence number adds one 3-bit step instead of two operands.
- **Merged port registers (DR-33).** The register file, the health and flash unit and the resend engine load identical port registers from the access port, and yosys merged them into one set. The register file's range check then read ``port_wdata`` from beside the ping store across 1.6 ns of route. Each unit's port block is now marked ``keep``.
- **SDRAM controller activate decision.** ``do_activate`` took the free command slot through ``start_transfer``, and its output reached the synchronous reset of the 13 ``issue_address`` flops through the command priority mux. An activate and a refresh both need ``!active_valid``, in which case ``start_transfer`` is low, so they now take the slot from ``running`` and ``stop_due`` alone. We proved the controller with this change equal to the one before it with ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct`` in yosys (570 cells proven), and a copy with ``!active_valid`` removed from ``do_activate`` failed the same proof. The address is now chosen from ``active_valid`` alone, the column of the opened command or else the next row with A10 held low whenever a precharge may be due, because NOP, STOP and REFRESH ignore it. ``next_row`` is reset, so the address pins are never unknown between commands. This second step changes the address pins outside ACTIVE, READ and WRITE and is covered by the SDRAM, ping store and top-level tests, not by a proof.

The first step moves every group decision a clock later, so each live packet now starts one clock later than before. The beam stream has no back-pressure, and a group has about 4,400 clocks of slack before its first slot is overwritten, so nothing else changes. The abort of an overtaken packet now follows the first overwrite by two clocks. A byte issued in those clocks can read beam 0 or 1 of the group's first slot, which is never a packet's last byte, so the packet is still aborted. The host unit test, the resend stream benches and the ping store unit test pass unchanged.

The first column is ``rtl/host/ooc.sh`` at ``8759c0a``. The others are the same yosys and nextpnr commands on the working tree of each step, with the path listing added after routing:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``8759c0a``
     - Worst path
     - Group tracking only (``e65dccd``)
     - Worst path
     - All three steps (``a2ac916``)
     - Worst path
   * - 1
     - 122.10 MHz
     - SDRAM controller, ``do_activate`` to the ``issue_address`` reset, 8.19 ns
     - 114.32 MHz
     - the same, 8.75 ns
     - 127.55 MHz
     - ping store, ``slot_mark`` through the read check's range compare into ``check_pass``, 7.84 ns
   * - 2
     - 122.13 MHz
     - register file ``range_ok`` from the merged ``port_wdata``, 8.19 ns
     - 120.58 MHz
     - SDRAM controller, as on seed 1, 8.29 ns
     - 127.31 MHz
     - ping store, ``read_slot`` through the same compare into ``check_pass``, 7.86 ns
   * - 3
     - 127.55 MHz
     - packetizer, ``pending_lost`` into the sequence number adder, 7.84 ns
     - 124.25 MHz
     - ping store, ``read_slot`` through the same compare into ``check_pass``, 8.05 ns
     - 128.82 MHz
     - ping store, ``slot_mark`` through the same compare into ``check_pass``, 7.76 ns

After the three steps no packetizer, register file or SDRAM controller path is the worst on any seed, and the unit misses 128 MHz on seeds 1 and 2 by 0.03 and 0.05 ns. Its limit is now the ping store's read check (``ping_store.v``), which muxes the slot mark by ``read_slot`` ahead of a 15-bit compare and joins it with the 32-bit ping compare in one clock. That path belongs with the ping store's read slot boundary and is not changed by these steps. Utilization went from 6,478 to 6,514 LUT4, 908 to 888 CCU2C and 9,166 to 9,345 flip-flops. The full device was not placed and routed with these changes.

Full device
-----------

The whole image was synthesized from the working tree with ``flow/synth.tcl`` and placed and routed once with ``flow/pnr.sh`` on seed 1 (``--placer static --router router2``). ``clk_dsp`` reached 81.3 MHz against 96 MHz. Its worst path is now outside this unit, a beamformer multiplier output routed across the die:

.. code-block:: text

   clk-to-q  0.46  0.46 Source beams.sectors[2].beamformer.lanes[1].datapath.operand_ic_a_TRELLIS_FF_Q_7.Q
   routing   1.55  2.01 ... -> operand_ic_b_MULT18X18D_B9.A7
   logic     3.50  5.51 ... operand_ic_b_MULT18X18D_B9.P5
   routing   6.80 12.31 (9,58) -> (107,56) ... product_ic_TRELLIS_FF_Q_5.M
   3.96 ns logic, 8.35 ns routing

nextpnr reports one path per clock, so the unit's own paths are listed by ``rtl/host/full_paths.py``, run inside nextpnr on the routed design:

.. code-block:: text

   HOST_PATHS_OUT=build/host-full/paths.txt nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
       --json build/host-full/pnr/routed.json --lpf constraints/mbes.lpf --run rtl/host/full_paths.py

It adds nextpnr's route delays to the cell delays of nextpnr's own reports along every ``clk_dsp`` path that starts or ends in a cell from ``rtl/host/``, and fails if one misses 96 MHz. On the routed design of the earlier image it gives the 12.19 ns of nextpnr's worst path to within 0.01 ns and fails with 61 endpoints. Paths through a multiplier are not modelled, which does not matter for this unit.

.. list-table::
   :header-rows: 1

   * - Seed 1, whole image
     - Read mux (run 02)
     - Read tree
   * - ``clk_dsp``
     - 82.1 MHz
     - 81.3 MHz
   * - worst path of the whole image
     - this unit's read mux, 12.18 ns
     - beamformer multiplier output, 12.31 ns
   * - worst path of this unit
     - 12.19 ns, read mux
     - 9.79 ns, ping compare
   * - endpoints of this unit over 10.42 ns
     - 61
     - 0

The closest paths of the unit are the commit's ping compare (9.79 ns, of which 5.0 ns is the route from ``request_data`` to the compare's carry chain), the enable of the 64 ``group_stamp`` registers (9.76 ns, 4.6 ns of it the enable's fan-out), and the beam FIFO's LUT RAM read into the MAC's beam queue (9.27 ns, the handshake noted below). They leave 0.6 ns and more, on one seed. The rest of the image also changed between the two runs, so only the rows of this unit compare like with like. Registers on the device went from 44,320 to 47,906 (57 %). A copy of ``request_data`` for the compare alone and decoded range and index bits in the entry registers would be the next steps if they tighten.

Verification
------------

``tests/unit/host/run.py`` builds the Icarus testbench ``tb_host_path.v``, runs twenty-one scenarios and checks the synthesized netlist. The testbench plays files of timed events, beams and datagrams, drives the MAC side with random stalls and with a model of MAC resets, models the steering table with its three-clock read, and logs every transfer. It also logs an error for any unknown control output, any unknown byte on a valid transfer, any port active during a reset and any ``table_we`` outside the clock that ends at an execute edge, and the runner fails the scenario on any of them. The runner checks the logs and prints ``N passed, N failed``:

- reset values of every register, read in the first clock after a reset
- writes and reads of every writable register, their outputs, link delay layout and restart pulses
- mixed write and read datagrams with steering table writes and reads at both ends of the table
- unmapped and read-only addresses, and value ranges at both edges
- malformed datagrams (bad magic, bad opcode, short header, count too large for the length, count above 127, a malformed one reusing the last sequence number, resend datagrams too short or with 128 entries) and trailing bytes, with no resend entry started
- repeated sequence numbers: the stored reply, another port, a host's repeat after another host's datagram (status 6) and the other host's repeat (stored reply), a read repeated after its register changed, a resend answered by the ping store (status 5, no ping held) and repeated after a poll of the same host (status 6, no entry started), and a number 1,024 behind executed
- the host table: four hosts, a fifth that pushes out the least recently executed one, whose repeat is then executed again, a rejected datagram from a sixth host that leaves the table alone, 2^31 ahead, exactly 1,023 and 1,024 behind, and one behind across the wrap of the 32-bit number
- the message model's counterexamples for the repeat rule, each as a datagram sequence (below)
- resend entries, answered by the testbench in place of the ping store after 1 to 5 clocks with statuses 0, 4, 5, 6 and 7 and a data word made from the entry: each entry's index, sequence number, ping number and word on the access port, no start reaching the register file, the reply with every answer, 0 and 127 entries (the 644-byte reply), the stored reply for a repeat with no entry started again, a register read in between, and the first resend datagram again after other datagrams (status 6, no entry started)
- the commit rule, with syncs placed so that W = S - 1, S, S + 1 and S + 2, with and without a swap, for commits and table writes, and the period check at its limit
- a ``PING_NUMBER`` read with ``sync_strobe`` seen on its execute edge E, on E + 1 and on E + 2. The first two return the new ping and the third the old one, which pins the sample edge
- PPS seconds counting, host write, a long pulse
- beam packets byte for byte against the model's encoder, at the beam path's pace and back to back, with flags, saturation, links and remainders, with the MAC stalling 10 % of clocks
- sequence numbers running on across pings and restarting when the ping enable is set again
- drops without room, counted, with sequence gaps
- a reset in mid-packet and in mid-datagram, with traffic in the first clock after it
- overtaken groups under a MAC that stalls 60 % of clocks: counts consistent, some packets rolled back with ``beam_tx_abort``, and every packet that is sent equal to the model's
- lost packets against the sequence numbers: three MAC resets, one while a packet is half taken, one just after a packet was taken whole, and one so long that three groups find no room. Every handed packet carries the sequence number of its place in the ping, and the numbers missing at the host are exactly the dropped and the lost packets, as ``TX_PACKETS``, ``TX_DROPPED`` and ``TX_LOST`` say
- the netlist check, ``structure.py`` after ``synth_ecp5 -nowidelut``: at most one LUT level (a carry chain counts one) from every input port to a register, every output straight from a register, at most one level into every read tree stage and the table capture, and the select index kept apart from the access index. The Ethernet handshakes are held at their present depth instead (below). The reset synchronizers keep their own hierarchy through ``flatten`` and count as registers

In every scenario the testbench also compares ``spare_period_ok`` with the period check of the spare outputs on every clock and logs an error when they differ. With the taken value used before its range check passed, the value ranges scenario fails on it at the refused ``PING_PERIOD`` writes.

``tests/formal/run.sh`` proves the same property for every sequence of accesses, resets aside: a k-induction proof with SymbiYosys (``smtbmc``, yices) on ``register_file`` alone, whose accesses, syncs and swaps are free inputs, shows that ``spare_period_ok`` equals the check of the spare set in every clock after the reset. Because the sync may fall in any clock, this covers a write of any of the four registers and a commit in every clock around a sync. Cover traces show a write to each of the four registers that flips the check. The script also proves a copy in which the taken value is used before its range check passed, and expects that proof to fail, which it does on a refused ``PING_PERIOD`` write. The three runs take about 7 s.

All twenty-three pass at the host table change. The three repeat rule tests fail on the engine before the table, at every status 6 and at the repeated resend entries. Five bugs planted by hand in the new read path were each caught: the read taken one step early (fourteen scenarios), a pair gated by the wrong select (thirteen), one settle step too few (the commit rule), ``table_we`` one clock late (the table write check in three scenarios), and the register file as it was before the read tree (the read against a sync, and 33 netlist problems). Six bugs planted by hand before the read tree was built were each caught: the repeat rule ignoring the source port, I and Q swapped in the packet buffer, the confirm step not keeping ``spare_dirty``, the commit not checked again after a sync, a dropped packet that takes no sequence number (the no-room and lost-packet scenarios), and ``TX_LOST`` reading another counter (the reset-value and lost-packet scenarios).

The MAC reset model loses the packet it had taken part of and the last whole packet if that ended less than 1,100 clocks before the reset. This is a stand-in for the MAC's own rule, which the Ethernet unit test checks. Not covered here: the unit against the real beam path and MAC (the top-level testbench's job), and resent packets, which need an SDRAM (the ping store's own testbench). The read-only sources are constants in the testbench except the ping number, so the sample edge is shown for ``PING_NUMBER`` alone. The other sources reach the same tree stage through one LUT each.

The netlist check allows the Ethernet handshakes their present depth: ``rx_valid`` 4 levels, ``rx_last`` 3, ``rx_data`` 2, ``reply_ready`` 3, ``beam_tx_ready`` 3 and ``beam_tx_room`` 4 into registers, and ``rx_ready`` 1, ``reply_valid`` 2 and ``beam_tx_valid`` 2 out of them. On the MAC side the datagram stream now leaves through ``stream_register`` and both transmit queues take their streams through a register stage with a skid slot, so ``rx_ready``, ``reply_ready`` and ``beam_tx_ready`` arrive from flops. The limits above were not tightened to match and still allow the earlier depths.
