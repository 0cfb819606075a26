Ping store
==========

The ping store keeps the last two pings in the 256 Mbit x16 SDR SDRAM so that the host can ask for lost beam packets again. One SDRAM row of 512 columns holds exactly one range sample of all four sectors (4 x 64 beams x 32 bits = 1,024 bytes), so the live writer writes one row per output period and a resend reads one quarter of a row per range sample. The request and answer formats, the unit ports and the outcome of every meeting of requests are in the ping store part of the interface document. The protocol was fixed with two Murphi models in ``model/murphi/`` before the RTL was written, and the RTL follows them (see the decisions below).

``store_path`` sits in ``host_path`` and takes the same registered beam stream as the packetizer. It holds the ping store and the SDRAM controller, whose own part of the specification covers commands, refresh and the pad cells.

.. list-table::
   :header-rows: 1

   * - Block
     - File
     - Contents
   * - ``ping_store``
     - ``rtl/pingstore/ping_store.v``
     - slot table, SDRAM arbiter, saturation bits, packet header latch, status words
   * - ``store_writer``
     - ``rtl/pingstore/store_writer.v``
     - row buffer, owner check, row queue, write data for the controller
   * - ``resend_engine``
     - ``rtl/pingstore/resend_engine.v``
     - entry checks, request queue, packet sequence of the active request
   * - ``resend_output``
     - ``rtl/pingstore/resend_output.v``
     - packet buffers, record order, resent packets and end answers as a byte stream
   * - ``store_path``
     - ``rtl/pingstore/store_path.v``
     - the ping store and ``sdram_controller``
   * - ``beam_stream_mux``
     - ``rtl/host/beam_stream_mux.v``
     - live packets and the ping store's records into the MAC's beam queue

Slots
-----

The SDRAM is split into two slots of 16,384 rows, 4,096 rows in each bank. Ping ``p`` is written into slot ``p mod 2``. A slot holds range samples 0 to 16,383, which is 409.6 m of slant range at 1,500 m/s. A ping with a longer window keeps flagging and counting as usual, but its range samples from 16,384 on are not stored.

Every slot has an entry in the slot table, in registers:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
   * - state (empty, being written, complete)
     - 2
     - at the claim, at the last range sample's write, at a ``clk_dsp`` reset and when the ping enable rises
   * - ping number
     - 32
     - at the claim
   * - written-row mark, the number of range samples in the SDRAM
     - 15
     - at the claim (0), and when a row's write burst is done
   * - PPS seconds and ticks of the ping's sync
     - 64
     - at the claim
   * - flags bits 6 to 0, links out of use
     - 11
     - with every range sample, from the beam stream's values on beam 63
   * - transmit offset remainders, four sectors
     - 48
     - with every range sample, as the flags

The sync and the ping number are registered once on entry, in step with the beam stream's entry register in ``host_path``, so the slot is claimed one clock after ``sync_strobe``. The entry of slot ``p mod 2`` then takes state being written, ping number ``p``, mark 0, the stamp that the PPS timer latched at the sync and clear flags. From that clock on, ping ``p - 2`` is not held, although its rows stay in the SDRAM until ping ``p`` starts to overwrite them ``T_lead + M + 2`` output periods later. The header state keeps changing until the ping's last range sample, so a resent packet carries the flags that its ping had when the packet was read, never those of the live ping.

When ping enable rises both slots become empty, because ping numbers restart at 0 and the host could not tell two pings of one number apart. A ``clk_dsp`` reset empties them too.

Row layout and address mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Range sample ``r`` of slot ``s`` is SDRAM bank ``r mod 4``, row ``4,096 s + floor(r / 4)``, so successive range samples go to the banks in turn and the next activate overlaps the current burst. Inside the row the column is ``{sector[1:0], beam[5:0], q}``, with I in the even and Q in the odd column. One sector of one range sample is then 128 consecutive columns in the order of the packet payload, so a resent packet of five range samples is five bursts of 128 words from four banks.

.. list-table::
   :header-rows: 1

   * - SDRAM address
     - Bits
     - Source
   * - bank ``BA[1:0]``
     - 2
     - ``r[1:0]``
   * - row ``A[12:0]``
     - 13
     - ``{s, r[13:2]}``
   * - column ``A[8:0]``
     - 9
     - ``{sector[1:0], beam[5:0], q}``

Live writer
-----------

The live writer has a row buffer of its own, four EBRs of 512 x 32, one per sector, with eight range slots of 64 beams (slot ``r mod 8`` for range sample ``r``). We chose this over a second read port on the packetizer's ring. The ring's EBRs run in 512 x 36 mode, which has one write and one read port, and the packetizer reads on every clock of a packet, so a second read port would mean a second copy of the ring. A beam brings 128 bits and beams can come on consecutive clocks, so the write side needs four 36-bit ports however shallow the buffer is.

At beam 63 of every range sample the writer checks the owner. The slot ``beam_ping mod 2`` must be in state being written with ping number ``beam_ping``, and the 32-bit compare is registered with the rest of the range sample. A claim or clear at that edge voids the check. A row that passes and lies below 16,384 goes into the row queue of four, and one clock later its flags, links and remainders go into the slot's header state. Range samples from 16,384 on are counted as not stored, still update the header state, and the last one sets the slot complete. If the row queue were ever full, the row would be counted as lost and the writer would store nothing more of that ping, because a hole below the mark would be resent as data. With one row per output period and a write taking little more than its 512 data clocks, the queue holds at most one row in normal operation.

The controller asks for each write word with ``write_next`` and takes it exactly two clocks later. Word pairs (I and Q of one beam and sector) are read from the row buffer ahead of the controller, through an address, an EBR and a fabric register stage, into a pair FIFO of eight in LUT RAM. A row is offered to the arbiter only once two of its pairs are fetched, or the fetch has moved past it, so the first ``write_next`` never finds the FIFO empty. A ``write_next`` that finds it empty sets the underrun bit in the status words.

Saturation bits
~~~~~~~~~~~~~~~

Flag bit 7 of a packet (requantizer saturation in this packet) is not a ping-level flag and cannot be rebuilt from the stored words. The ping store keeps it per slot, sector and group of five range samples in two EBRs (8,192 x 4), addressed by ``{s, floor(r / 5)}``. The writer keeps the group's running OR of ``beam_saturated`` in a register and writes it with every stored range sample, starting afresh at the first range sample of a group, so no read-modify-write is needed. Resend requests start on a packet boundary, so a resent packet covers one group and takes the group's bit. A short last packet of a span takes the bit of the whole group and can therefore show a saturation in a range sample that it does not carry.

Arbiter
-------

One arbiter orders every SDRAM access: refresh, the live writer's row writes and the resend engine's row reads. It is a four-stage pipeline. The grant stage is in ``ping_store``, activate and burst are in the controller, and the done stage follows the controller's ``cmd_done``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - grant
     - picks a write, then a read, into the command register. Refresh goes first inside the controller, which holds ``cmd_ready`` low while it is due. For a read the slot table entry must not be empty, its ping number must be the request's and the range sample must be below the mark. On the first read of a packet the slot's header state goes into the packet buffer's header and the group's saturation bits are read
   * - activate
     - ACTIVATE in the row's bank, overlapping the previous access's burst
   * - burst
     - READ or WRITE with its data, 128 words for a resend row and 512 for a write
   * - done
     - a write advances the mark to ``r + 1``, and on the ping's last range sample sets the state complete. A read's last word is in the packet buffer

A command is loaded only when the command register is empty and fewer than three commands are in flight. Every command is kept in an in-flight queue of four, and the in-order ``cmd_done`` pulses retire them. A retired write is checked against its slot a clock after ``cmd_done`` and applied a clock after that, and only if the slot still holds the ping that wrote it, because a slot can in principle be claimed while the last write of its previous ping is in flight. A claim or clear between the check and the update voids the update, and a claim at the updating edge wins over it.

The 32-bit ping compare of that check is not made at the done stage. In run 10 (seed 4) the route from a slot's ping number into the done stage's compare took 5.9 ns, and five LUTs followed it, so ``clk_dsp`` missed 96 MHz at 89.3 MHz. The compare now moves with the write:

- In every clock the writer's head row is compared with the ping numbers of both slots, and the two results are registered. A sync in that clock clears the result of the slot that it claims.
- At the grant the result of the write's own slot is stored in the in-flight queue as the write's match bit. A sync in the grant clock clears it if it claims that slot.
- A sync clears the match bit of every write in flight to the slot that it claims, and the bit is cleared on its way into the done stage in the same way.
- The done stage checks the slot state and the match bit, so no compare of the ping number is left there.

The registered compare is of the row that is granted, because the writer raises its request a clock after the head row is in place and drops it for a clock after every grant. The unit testbench checks this at every write grant against a compare made in the grant clock. A sync rewrites the ping number of exactly the slot it claims, so the match bit equals the old compare in every case but one. A slot claimed again with the ping number of a write in flight now voids that write's completion, where the old compare would have let it through. Ping numbers rise by one per sync, so that case needs a ping number to repeat within a few hundred clocks.

The read comparison is registered in the clock before the grant, so the 32-bit compare and the mark compare do not meet the grant's fan-out. This gives the same result as comparing at the grant. The ping number and state change only at a claim or clear, and a claim or clear at the edge between the two clocks voids the comparison, which is then made again. The mark can only grow between them, and a mark that grows only admits rows that are written. The header is latched at the grant from the entry that was compared.

A read that fails the comparison is not issued. The resend stops there, and the engine reports it (see below).

The arbiter has these stalls and no others:

- a read waits in front of the grant stage while a refresh or write is granted
- the resend engine presents a row only while its current packet has rows left to read
- a complete packet moves to the output only when all of its reads are done
- a stopped resend is reported only when all of its reads in flight are done

There is no bypass. The slot table is written only by the claim, the live writer's header update and the done stage, and a read that is granted before a claim or a done sees the old entry. That is safe, because before the claim the old ping's rows are still intact, and a mark that advances late only refuses rows that are already written.

Refresh takes about 1.3 % of the clocks (8,192 refreshes in 64 ms at an assumed 10 clocks each). A write of one row takes 512 data clocks of the 3,200 of an output period, and a resend at the live rate (four sector rows per output period) another 512, which leaves more than half of the SDRAM's time free.

Resend engine
-------------

The control engine hands every entry of a resend datagram to the ping store, which checks it against the slot table and the queue and returns the entry result (the checks and their order are in the interface document). The first range sample is divided by 5 a bit per clock, which gives both the packet boundary check and the saturation group, so ``access_done`` comes 18 clocks after ``access_start``, of which one is the port register that takes the entry into the resend engine before any check uses it. An accepted request goes into a queue of four in acceptance order, in LUT RAM, and the oldest one is copied into registers and becomes active. Nothing waits for the live writer. A request whose span is not written yet is refused with status 6, and the host asks again later. A span that the slot will never hold gets status 8 instead: it ends past range sample 16,384, or past the mark of a complete slot. The compares of the span's end with 16,384 and with the mark are registered in the same clock as the slot's state, so the choice between 6 and 8 is made on one view of the slot. Status 8 is counted in ``RESEND_MALFORMED`` with status 4, because the sixteen status words are all in use.

The active request is read in packets of five range samples from its first range sample, with a shorter last packet when the count is not a multiple of 5. Each packet is assembled in one of two packet buffers and goes to the output when its last read is done, with the header latched at its first read. When a read fails the comparison, the engine drops the packet that it was assembling, waits for its reads in flight, and queues an end answer that says the resend stopped and how many range samples went out. Otherwise, after the last packet, it queues an end answer that says the resend is done. Then the next request becomes active. One end answer waits for the output at a time, so a request that finishes while the previous end answer has not yet left waits for it.

When ping enable rises every queued request is marked void. A void request fails the comparison at its next read, so it stops with an end answer as if its slot had been claimed.

Output
------

Resent packets and end answers leave in the order in which they were queued. ``resend_output`` starts a record only when its previous record has been taken whole, the beam queue has room for two beam packets (``beam_tx_room_two``) and the packetizer has no live packet due or on its way (``live_busy``). These are taken from registers a clock old. While the sender is idle that view can only be short of the present one, except that a live group can fall due in that clock and then waits for one resent packet.

The sequence number of a resent packet is the resend counter, which counts resent packets from 0 after the ping enable rises. A resent packet's header is the live header with the slot's values (see the interface document), and the source port of an end answer is 0x4D43.

``beam_stream_mux`` merges the packetizer's stream and the ping store's stream. It switches only at record boundaries, takes a live record first whenever one is waiting there, and passes bytes through a FIFO of 16 in LUT RAM, so the MAC side sees only storage outputs. The beam queue's ``beam_tx_room_two`` threshold is 2 x 1,326 + 18 bytes (plus the queue's own two bytes), which also covers the 16 bytes that the multiplexer can hold and the clock by which the ping store samples it.

A resend therefore never costs a live packet. A live group waits at most one resent packet (1,326 clocks) of the 4,400 clocks that the packetizer's ring leaves before the group is overtaken. Room is never short for a live packet because of a resent one, since the resent packet started with room for itself and a live packet besides, counting every byte that could be on its way.

Status words
------------

The ping store's counters and slot table are read at 0x0090 to 0x009F through ``store_status`` of the register file. The words are listed in the register table of the interface document. Counters wrap (the lost-row count at 2^16, the others at 2^32) and clear on a ``clk_dsp`` reset.

Reset and ping enable
---------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Ping store
   * - ``clk_dsp`` reset
     - slot table empty, queue, packet buffers, output and counters cleared. The SDRAM controller restarts its power-up sequence, and no row is written until it is done. Entries accepted before the reset get no end answer
   * - ping enable rises
     - both slots empty, every queued request void, resend counter 0
   * - ping enable falls
     - nothing. A ping being written stays in state being written

Memories and resources
----------------------

The requirements' unit table gives the SDRAM controller and ping store 1,800 LUTs, 4 RAMs and no multipliers. The memories, sized by storage and by the bits they move per clock:

.. list-table::
   :header-rows: 1

   * - Memory
     - Storage
     - Port bandwidth
     - EBRs
   * - row buffer
     - 8 slots x 64 beams x 128 bits = 64 kbit, four of 512 x 32
     - 128 bits per clock in, four 36-bit write ports
     - 4
   * - saturation bits
     - 2 slots x 4,096 groups x 4 bits = 32 kbit
     - 4 bits per range sample
     - 2
   * - packet buffers
     - 2 x 640 words x 16 bits = 20 kbit, as 2,048 x 16
     - 16 bits per clock in, 8 bits per clock out
     - 2

That is 8 EBRs against the estimate of 4, because the row buffer had to be added (the plan's four counted the saturation bits and packet buffers only).

Synthesis of the RTL described here with ``synth_ecp5 -nowidelut``, without flattening (``rtl/pingstore/ooc.sh`` gives the flattened totals):

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4
     - CCU2C
     - LUT RAM (DPR16X4)
     - FF
     - EBR
   * - ``ping_store`` (slot table, arbiter, header latch, counters)
     - 570
     - 167
     - 12
     - 1,303
     - 2
   * - ``store_writer``
     - 286
     - 10
     - 21
     - 447
     - 4
   * - ``resend_engine``
     - 302
     - 73
     - 30
     - 466
     - 0
   * - ``resend_output`` with its stream FIFO
     - 563
     - 34
     - 38
     - 629
     - 2
   * - ping store
     - 1,721
     - 284
     - 101
     - 2,845
     - 8
   * - ``sdram_controller``
     - 363
     - 118
     - 0
     - 435
     - 0
   * - ``store_path``, flattened
     - 2,037
     - 392
     - 101
     - 3,243
     - 8

The unit comes to about 2,040 LUT4 against 1,800, and to about 2,820 LUTs if every CCU2C is counted as two. Outside ``store_path`` the ping store adds 16 words to the register file's read tree (about 410 LUT4 and 400 FF, 2,204 LUT4 against 1,797 before) and the beam stream multiplexer. These are estimates, and nothing was padded or cut to meet them. The 368-bit header shift register of the output and the slot table's header fields are most of the registers.

Out-of-context timing
---------------------

``rtl/pingstore/ooc.sh`` places and routes ``store_path`` out of context at 128 MHz, a third above the 96 MHz of ``clk_dsp``, with the static placer.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``ping_store`` alone
     - ``store_path``, with the controller
     - ``store_path`` with the done stage's compare moved to the grant
   * - 1
     - 142.6 MHz
     - 120.5 MHz
     - 128.2 MHz
   * - 2
     - 144.7 MHz
     - 131.6 MHz
     - 135.2 MHz
   * - 3
     - 155.3 MHz
     - 129.4 MHz
     - 130.6 MHz

With the controller of this tree the unit passes 128 MHz on seeds 2 and 3 and misses it on seed 1. On every seed its worst path is inside the controller, from its burst state through its activate decision to the synchronous reset of its address register (7.60 to 8.30 ns). Small edits of the ping store moved these figures by up to 6 MHz from one run to the next, with the controller's path the worst each time. The ping store's own paths pass 128 MHz on every seed. On the way there we registered the active request out of the queue's LUT RAM (the read compare had run from the queue pointer through the LUT RAM and a carry chain, 8.36 ns), the row request and the in-flight limit (write request to grant to the packet header's clock enables, 8.38 ns), the decision to start a record (from the sender's pipeline through the header multiplexer, 8.01 ns) and the done stage's comparison (a retired write's 32-bit ping compare into the mark and state, 8.06 ns), which now runs a clock ahead of the update.

The last column is from the tree with the compare moved. Each seed's worst path is inside the controller again (7.40 to 7.80 ns). A first try compared the write's ping at the grant itself, from the writer's queue LUT RAM through the compare into the match bit. That became the worst path on every seed (7.96 to 8.58 ns, 116.5 to 125.6 MHz), so the compare was moved a clock ahead of the grant. The middle column was run again from the tree before the change and gave the same figures.

Decisions made for the RTL
--------------------------

The models leave these open, and the RTL settles them as follows.

- The row buffer is the live writer's own (four EBRs), not a second port on the packetizer's ring.
- The read comparison is made a clock before the grant and made again after a claim or clear, as described under Arbiter.
- A record starts from registers a clock old, and the room threshold counts the bytes that can be on their way.
- One end answer waits for the output at a time. The engine holds the next request until it has been handed over, which costs nothing that the host can see, because the end answer must come before the next request's packets anyway.
- A lost row stops the storing of its ping rather than leaving a hole below the mark.
- A window longer than a slot sets the slot complete at its last range sample, with the mark at 16,384.
- The end answer's first range sample field holds bits 13:0 of the request, without the sector, which has a field of its own.

Verification
------------

The RTL of this part was run in these checks:

- the ping store's unit testbench (``tests/unit/pingstore``), with the controller, the pad cells and the SDRAM model: entry results, resent packets and end answers byte for byte, a claim while a write is in flight, a resend stopped by a claim and a window past the slot. All five cases pass, and its planted faults in ``ping_store.v`` are caught (a write completion that moves any ping's mark, a claim that leaves the match bit of a write in flight, an owner compare that disagrees with the grant clock, a record started with a live packet due, one started without room, and a packet filled before its buffer is handed back)
- the resend stream unit testbenches (``tests/unit/resend_stream``), in Icarus: ``beam_stream_mux`` with both streams at record boundaries, output stalls inside each kind of record, aborts and resets, and ``resend_output`` against an engine that writes a buffer again in the clock after it is handed back, with every record byte for byte. Both pass, and they catch planted faults M5 and M6
- the host unit test: resend entries reach the ping store, an unheld ping gets status 5, live packets pass the multiplexer unchanged, and a packet overtaken while it is written is rolled back
- the Ethernet unit test, case ``beam_abort``: a record that ends with ``beam_tx_abort`` never reaches the line and is counted neither as sent nor as lost
- the top-level cases, which have no SDRAM model, so the live path runs with the SDRAM pins floating and never waits for the ping store

The top-level resend cases of the test plan need the SDRAM model in the top-level testbench and are not in this tree.

Decisions made for the models
-----------------------------

Writing the models forced these decisions. Where a planted fault below undoes one, the model shows what goes wrong without it.

- The slot is claimed at the sync, before the new ping's first row. Claiming it when the first row's write is done lets a read that is granted in between return the new ping's row under the old ping's number.
- A request is checked when it arrives and answered at once. An accepted request never waits for the writer. Waiting deadlocks when the window ends before the span does, and a read that waits in the arbiter blocks the writer that it waits for.
- Requests queue (four deep in the RTL, two in the models) and their end answers come in acceptance order, after the request's last packet.
- The slot's state, ping number and mark are compared for every row at the grant stage, and a packet's header is latched there with its first row. A header built when the packet leaves can belong to the ping that has claimed the slot since.
- A packet is resent whole or not at all, so the stop report names the first range sample of the dropped packet and the host resumes from there.
- The engine waits for its reads in flight before it reports a stop or starts the next request. Otherwise a late row of the stopped request lands in the next request's packet.
- A write completion leaves the slot table alone unless the slot still holds the writing ping.
- The end answer goes through the same output as the resent packets. Sent on the control reply path it can overtake the last packet, which still waits behind live packets.
- A datagram is a repeat when its host is in the host table and its sequence number is the host's last executed one or a few behind it. A repeat is never executed. It gets the stored reply if that reply is its own and a repeat notice (datagram status 6) otherwise. The stored reply alone, kept for the last executed datagram of any host, lets a host's retransmission run again as soon as another datagram comes between, from the same host or another.
- A repeat notice tells the host only that the datagram was executed. Its entry results are lost, and the host reads the state again with a new datagram. The host model accepts a notice in place of the reply and checks that the datagram was in fact executed.
- A rejected datagram neither consults nor changes the table. It is not in the model, whose datagrams are all well formed.

Model checking
--------------

Both models use the Murphi language and are checked with Rumur. ``make model`` installs Rumur from the Debian package if it is missing, generates each checker into ``build/model/``, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it under a limit of 300 s. It fails on any error, invariant or cover miss, deadlock, unproven liveness property or time-out. Idle fields are undefined so that states differing only in dead values are merged.

Models
~~~~~~

``resend_messages.m`` is the message model. It has the live writer claiming and filling the two slots, hosts that send one datagram at a time with a sequence number and send it again after a time-out, a network that loses datagrams, the control path with its host table and stored reply, the request queue, the resend engine with atomic row reads that are checked against the slot table, and the transmitter with live priority. A resend answer or reply that a host does not expect is an error. So is a reply that differs from the datagram's first reply, other than a repeat notice, and a repeat notice for a datagram that was never executed.

The message model is checked at two sizes, set by its constant ``TWO_HOSTS``:

- one host (``resend_messages``). The network keeps order and holds one datagram each way, and the host sends resend datagrams only, with every span. This size checks the ping store.
- two hosts (``resend_messages_hosts``). Host A sends resends and status polls, host B one status poll. The network holds two datagrams to the device and delivers them in any order, so a retransmission can arrive after the host's next datagram or after the other host's. To keep the size down, host A's resend asks for one span (range samples 2 to 2 of ping 0), every ping has the full window and no ping turns invalid. This size checks the repeat rule.

``make model`` writes both copies into ``build/model/`` and keeps in each only its own cover statements, those of the two-host size being named ``hosts:``.

``resend_pipeline.m`` is the pipeline model. One firing of its clock rule is one ``clk_dsp`` cycle of the arbiter's four stages, the engine's packet bookkeeping and the output register, with the slot table read at the start of the cycle. The writer, the ping sync, the flagging of a ping, request arrival and the transmitter are rules that can fire between any two cycles. It has only the stalls listed under Arbiter.

The properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - ownership
     - every row of a resent packet was written by the ping named in its header
   * - data
     - the resent header is that ping's own, its sync fields always and its flags as they stood at the packet's first read
   * - order
     - a request's packets leave in range order without gap or repeat, every packet holds its rows in order, the end answer follows the last packet and names exactly the range samples sent, and end answers come in acceptance order
   * - replay
     - no datagram is executed twice, and a repeat notice answers only a datagram that was executed (message model)
   * - deadlock
     - no reachable state lacks a move, and none has only moves that change nothing
   * - liveness
     - from every state the host can still get every answer (message model) and the resend queue can still drain (pipeline model)

Cover statements make each model reach every outcome, namely each refusal, a queued second request, a stop inside a packet and after a whole one, a stop with reads in flight, a short resent packet, a resent invalid ping, a repeated request and a write completing after its slot was claimed. At two hosts they reach a repeat notice, one for a number behind the host's last, one after the other host's datagram and a notice taken by the host in place of its reply.

Sizes
~~~~~

The models are cut to the smallest size at which requests collide:

.. list-table::
   :header-rows: 1

   * - Size
     - Messages, one host
     - Messages, two hosts
     - Pipeline model
     - RTL
   * - pings, slots
     - 3, 2
     - 3, 2
     - 3, 2
     - unbounded, 2
   * - rows per slot
     - 3
     - 3
     - 4
     - 16,384
   * - range samples per packet
     - 2
     - 2
     - 2
     - 5
   * - window per ping
     - 2 or 3
     - 3
     - 2, 3 or 4
     - 1 to 16,384 stored
   * - datagrams
     - 3 resends
     - host A 3 (resend or poll), host B 1 poll
     - 3 resends, checked
     - unbounded
   * - datagrams in flight to the device
     - 1, in order
     - 2, any order
     - none
     - the MAC's receive FIFO, in order
   * - queue depth
     - 2
     - 2
     - 2
     - 4
   * - host table
     - 2 entries
     - 2 entries
     - not modelled
     - 4 entries
   * - sequence number, repeat window
     - 0 to 2, 3
     - 0 to 2, 3
     - not modelled
     - 32 bits, 1,024

The models number a host's datagrams from 0 without wrapping, and their repeat window covers every number that a host uses. A datagram that comes back after more than 1,023 later ones of its host, the wrap of the 32-bit field and a host that restarts its numbering are therefore not in the models. The host unit test covers them. With as many entries as hosts the table never replaces an entry, so replacement is shown only by the planted table of one entry below.

Results
~~~~~~~

``make model`` on this machine (15 cores, Rumur v2025.02.02):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``resend_messages``, one host
     - 7,258,196
     - 31,479,787
     - 150 s
   * - ``resend_messages_hosts``, two hosts
     - 4,972,515
     - 28,915,427
     - 106 s
   * - ``resend_pipeline``
     - 5,225,320
     - 18,588,962
     - 68 s

These are from ``make model MODEL_THREADS=4`` on the working tree of the host table change, with other jobs on the machine. Without ``MODEL_THREADS`` Rumur takes every core, and the one-host size took 74 s in an earlier run of the same model on 4 threads, so the times change with the load while the state counts stay the same. The one-host size now carries the host table and the result of each datagram for the reply check, and has 7.26 million states where the model before the host table had 4.81 million. ``make model-bugs`` took about 6 minutes in the same run, most of it the liveness variant on one thread.

Before the cuts above, the first message model (four rows per slot, every ping flaggable, two datagrams in flight each way and 52 request choices) explored 437 million states in 300 s without finishing.

Planted faults
~~~~~~~~~~~~~~

``make model-bugs`` switches on one fault at a time in a copy of a model at its size, without its cover statements, checks it on one thread so that the counterexample is a shortest one, and fails unless the run fails with the expected property. Each counterexample is a ping store testbench case in the test plan.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Caught by
     - Steps
   * - message
     - the arbiter does not compare the ping number
     - ownership
     - 20
   * - message
     - the resent header is taken from the live ping
     - data
     - 11
   * - message
     - the end answer goes on the control reply path
     - order
     - 10
   * - message
     - a repeated sequence number is executed again
     - replay
     - 6
   * - message
     - a request for rows not yet written waits for them
     - deadlock
     - 23
   * - message, two hosts
     - only the stored reply's host and number are a repeat (the rule before the host table)
     - replay
     - 9
   * - message, two hosts
     - only the host's last number is a repeat, not one behind it
     - replay
     - 9
   * - message, two hosts
     - a host table of one entry, so the second host replaces the first (the limit of a full table)
     - replay
     - 9
   * - pipeline
     - the slot is claimed when the first row's write is done
     - ownership
     - 27
   * - pipeline
     - a write completion advances the mark of whatever ping holds the slot
     - ownership
     - 23
   * - pipeline
     - the header is read from the slot table when the packet leaves
     - data
     - 23
   * - pipeline
     - a stop is reported without waiting for reads in flight
     - order
     - 22
   * - pipeline
     - a read above the mark waits in the grant stage
     - deadlock
     - 22
   * - pipeline
     - the same, with deadlock detection off
     - liveness
     - 24

Findings
~~~~~~~~

- The rule before the host table fails in 9 steps: host A sends resend N and retransmits it, host B's poll is executed between the two copies, and the second copy of N is executed again, so a second set of packets and end answers would follow. The same trace fails with a table of one entry, which is how a host pushed out of a full table behaves. With only s = L as a repeat, host A's retransmission of N that arrives after its N + 1 is executed again (9 steps). Each trace is a case of the host unit test, ``repeat rule counterexamples of the message model``.

- The first run of the pipeline model failed. With pings of two rows, ping ``p + 2`` claimed a slot while the last write of ping ``p`` was still in the arbiter, and that write's completion advanced the new ping's mark over rows that held ping ``p``. With real ping periods the claim comes a whole ping after the last write, so this cannot happen at the top level, but the comparison costs one comparator and removes the dependence on timing.
- The first pipeline model had no activate stage. Its reads were done two cycles after the grant, so a stop was never reported with a read in flight and the missing drain could not fail. With the activate stage a read stays in flight across the stop, which is also what the RTL's longer bursts do.
- With the check at acceptance, the per-row comparison of the mark never fails. Both models pass with it replaced by true (run by hand, not part of ``make model-bugs``). It stays in the arbiter as a guard against a wrong acceptance check. With the acceptance check's mark comparison removed as well, the message model fails after four steps on a read of a row that was never written.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Bursts take one cycle and refresh and bank timing are absent, so the models check the order of events and not their distance. The rates of the design review's DR-3 case are not modelled.
- The saturation bits and the header fields other than the sync time stamp and the invalid flag. Only ping 1 can turn invalid.
- Register datagrams other than a status poll, rejected datagrams, datagrams with more than one entry, more than two hosts, replacement in a full host table (only the planted table of one entry), the wrap and restart of sequence numbers, the one-host size's reordering, and the pipeline model's control path (requests arrive checked).
- A ``clk_dsp`` reset and a rising ping enable, which empty the slots and take the same compare path as a claim.
- The transmit FIFO and the MAC's room rule, which are one pending flag for live packets.
- Fairness. The liveness properties say that every answer can come, not that it will come.
