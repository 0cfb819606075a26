Ping store
==========

The ping store keeps the last two pings in the 256 Mbit x16 SDR SDRAM so that the host can ask for lost beam packets again. One SDRAM row of 512 columns holds exactly one range sample of all four sectors (4 x 64 beams x 32 bits = 1,024 bytes), so the live writer writes one row per output period and a resend reads one quarter of a row per range sample. The request and answer formats and the outcome of every meeting of requests are in the ping store part of the interface document. The RTL does not exist yet. What follows was fixed with two Murphi models in ``model/murphi/``, checked by ``make model`` before any RTL was written.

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

The slot is claimed at the ping's ``sync_strobe``, when the entry of slot ``p mod 2`` takes state being written, ping number ``p``, mark 0, the sync's PPS stamp and clear flags. From that clock on, ping ``p - 2`` is not held, although its rows stay in the SDRAM until ping ``p`` starts to overwrite them ``T_lead + M + 2`` output periods later. The header state keeps changing until the ping's last range sample, so a resent packet carries the flags that its ping had when the packet was read, never those of the live ping.

When ping enable rises both slots become empty, because ping numbers restart at 0 and the host could not tell two pings of one number apart.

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

Saturation bits
~~~~~~~~~~~~~~~

Flag bit 7 of a packet (requantizer saturation in this packet) is not a ping-level flag and cannot be rebuilt from the stored words. The ping store keeps it per slot, sector and group of five range samples in two EBRs of 4,096 x 4, addressed by ``{s, floor(r / 5)}``, and ORs ``beam_saturated`` into it with every range sample written (the first range sample of a group overwrites). Resend requests start on a packet boundary, so a resent packet covers one group and takes the group's bit. A short last packet of a span takes the bit of the whole group and can therefore show a saturation in a range sample that it does not carry.

Arbiter
-------

One arbiter orders every SDRAM access: refresh, the live writer's row writes and the resend engine's row reads. It is a four-stage pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - grant
     - picks refresh when due, then a write, then a read. For a read it compares the slot table entry as it stands at the start of the cycle. The state must not be empty, the ping number must be the request's and the range sample must be below the mark. On the first read of a packet it also latches the slot's header state and the group's saturation bits into the packet buffer's header
   * - activate
     - ACTIVATE in the row's bank, overlapping the previous access's burst
   * - burst
     - READ or WRITE with its data, 128 words for a resend row and 512 for a write
   * - done
     - a write advances the mark to ``r + 1``, and on the ping's last range sample sets the state complete. A read's last word is in the packet buffer

A read that fails the comparison is not issued. The resend stops there, and the engine reports it (see below). The write completion changes the slot table only if the slot still holds the ping that wrote, because a slot can in principle be claimed while the last write of its previous ping is in flight.

The arbiter has these stalls and no others:

- a read waits in front of the grant stage while a refresh or write is granted
- the resend engine presents a row only while its current packet has rows left to read
- a complete packet moves to the output only when all of its reads are done
- a stopped resend is reported only when all of its reads in flight are done

There is no bypass. The slot table is written only by the claim and by the done stage, and a read that is granted before either sees the old entry. That is safe, because before the claim the old ping's rows are still intact, and a mark that advances late only refuses rows that are already written.

Refresh takes about 1.3 % of the clocks (8,192 refreshes in 64 ms at an assumed 10 clocks each). A write of one row takes 512 data clocks of the 3,200 of an output period, and a resend at the live rate (four sector rows per output period) another 512, which leaves more than half of the SDRAM's time free.

Resend engine
-------------

The control engine hands every entry of a resend datagram to the ping store, which checks it at once against the slot table and the queue and returns the entry result (the checks and their order are in the interface document). An accepted request goes into a queue of four in acceptance order, and the oldest one is active. Nothing waits for the live writer. A request whose span is not written yet is refused, and the host asks again later.

The active request is read in packets of five range samples from its first range sample, with a shorter last packet when the count is not a multiple of 5. Each packet is assembled in one of two packet buffers and goes to the output when its last read is done, with the header latched at its first read. When a read fails the comparison, the engine drops the packet that it was assembling, waits for its reads in flight, and queues an end answer that says the resend stopped and how many range samples went out. Otherwise, after the last packet, it queues an end answer that says the resend is done. Then the next request becomes active.

Resent packets and end answers leave in the order in which they were queued. The output is offered to the transmitter only at a packet boundary when no live packet is due, and only when the MAC has room for a live packet besides, so a resend never delays or drops a live packet.

A datagram repeated with the same sequence number is answered from the control engine's stored reply and its entries are not handed to the ping store again.

Memories
~~~~~~~~

Two EBRs hold the saturation bits and two the packet buffers (640 words of 16 bits each), which is the four EBRs that the requirements' unit table gives the SDRAM controller and ping store. The row to be written (512 words, arriving 128 bits per beam clock) needs either four more EBRs or a read port on the packetizer's ring, which holds the same range samples. That choice is left to the RTL.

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
- A repeated sequence number is answered from the stored reply and not executed again. The models assume one host and a network that loses datagrams but does not reorder them, which is what the stored reply of one datagram can protect.

Model checking
--------------

Both models use the Murphi language and are checked with Rumur. ``make model`` installs Rumur from the Debian package if it is missing, generates each checker into ``build/model/``, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it under a limit of 300 s. It fails on any error, invariant or cover miss, deadlock, unproven liveness property or time-out. Idle fields are undefined so that states differing only in dead values are merged.

Models
~~~~~~

``resend_messages.m`` is the message model. It has the live writer claiming and filling the two slots, a host that sends one request at a time with a sequence number and sends it again after a time-out, a network that loses requests and replies, the control path with its stored reply, the request queue, the resend engine with atomic row reads that are checked against the slot table, and the transmitter with live priority. A resend answer that the host does not expect is an error, and so is a reply that does not match the stored one.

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
     - no request is executed twice (message model)
   * - deadlock
     - no reachable state lacks a move, and none has only moves that change nothing
   * - liveness
     - from every state the host can still get every answer (message model) and the resend queue can still drain (pipeline model)

Cover statements make each model reach every outcome, namely each refusal, a queued second request, a stop inside a packet and after a whole one, a stop with reads in flight, a short resent packet, a resent invalid ping, a repeated request and a write completing after its slot was claimed.

Sizes
~~~~~

The models are cut to the smallest size at which requests collide:

.. list-table::
   :header-rows: 1

   * - Size
     - Message model
     - Pipeline model
     - RTL
   * - pings, slots
     - 3, 2
     - 3, 2
     - unbounded, 2
   * - rows per slot
     - 3
     - 4
     - 16,384
   * - range samples per packet
     - 2
     - 2
     - 5
   * - window per ping
     - 2 or 3
     - 2, 3 or 4
     - 1 to 16,384 stored
   * - requests
     - 3
     - 3
     - unbounded
   * - queue depth
     - 2
     - 2
     - 4
   * - sequence number
     - 1 bit
     - not modelled
     - 32 bits

One bit of sequence number is enough in the message model, because its host has one datagram outstanding and its network keeps order, as in the alternating-bit protocol. The wider number of the real datagram only makes a false repeat less likely.

Results
~~~~~~~

``make model`` on this machine (15 cores, Rumur v2025.02.02):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``resend_messages.m``
     - 4,814,142
     - 21,371,893
     - 30 s
   * - ``resend_pipeline.m``
     - 5,225,320
     - 18,588,962
     - 27 s

The times change by a few seconds from run to run, while the state counts stay the same. ``make model-bugs`` takes about 2 minutes, most of it the liveness variant on one thread.

Before the cuts above, the first message model (four rows per slot, every ping flaggable, two datagrams in flight each way and 52 request choices) explored 437 million states in 300 s without finishing.

Planted faults
~~~~~~~~~~~~~~

``make model-bugs`` switches on one fault at a time in a copy of a model, without its cover statements, checks it on one thread so that the counterexample is a shortest one, and fails unless the run fails with the expected property. Each counterexample is a ping store testbench case in the test plan.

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

- The first run of the pipeline model failed. With pings of two rows, ping ``p + 2`` claimed a slot while the last write of ping ``p`` was still in the arbiter, and that write's completion advanced the new ping's mark over rows that held ping ``p``. With real ping periods the claim comes a whole ping after the last write, so this cannot happen at the top level, but the comparison costs one comparator and removes the dependence on timing.
- The first pipeline model had no activate stage. Its reads were done two cycles after the grant, so a stop was never reported with a read in flight and the missing drain could not fail. With the activate stage a read stays in flight across the stop, which is also what the RTL's longer bursts do.
- With the check at acceptance, the per-row comparison of the mark never fails. Both models pass with it replaced by true (run by hand, not part of ``make model-bugs``). It stays in the arbiter as a guard against a wrong acceptance check. With the acceptance check's mark comparison removed as well, the message model fails after four steps on a read of a row that was never written.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Bursts take one cycle and refresh and bank timing are absent, so the models check the order of events and not their distance. The rates of the design review's DR-3 case are not modelled.
- The saturation bits and the header fields other than the sync time stamp and the invalid flag. Only ping 1 can turn invalid.
- Register datagrams, datagrams with more than one entry, more than one host, reordering in the network, and the pipeline model's control path (requests arrive checked).
- A ``clk_dsp`` reset and a rising ping enable, which empty the slots and take the same compare path as a claim.
- The transmit FIFO and the MAC's room rule, which are one pending flag for live packets.
- Fairness. The liveness properties say that every answer can come, not that it will come.
