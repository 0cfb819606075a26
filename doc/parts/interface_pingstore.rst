Ping store interface
====================

The host asks for lost beam packets with resend entries in control datagrams (opcode 3). Every entry is answered at once in the datagram's reply, and every accepted entry gets its resent packets and one end answer. These start when the entry is accepted, or once the entry accepted before it has queued its end answer, and can leave before the datagram's reply. The ping store's design is in the ping store part of the specification, and its unit ports are at the end of this part.

Resend request
--------------

A resend datagram has the specification's control datagram header with opcode 3, and ``count`` entries of 8 bytes from offset 8. It is checked like a register datagram, so it is executed only if its payload holds ``8 + 8 x count`` bytes and ``count`` is at most 127. Entries are executed in order.

.. list-table::
   :header-rows: 1

   * - Entry offset
     - Bytes
     - Field
   * - 0
     - 4
     - ping number
   * - 4
     - 2
     - bits 15:14 sector, bits 13:0 first range sample
   * - 6
     - 2
     - count of range samples

Entry result
~~~~~~~~~~~~

Each entry's result has the reply layout of the host path, a status byte at offset ``9 + 5i`` and 4 data bytes at ``10 + 5i``. The checks are made in the order of this table, and an entry gets the status of the first row whose condition holds. Status 8 therefore appears twice.

.. list-table::
   :header-rows: 1

   * - Order
     - Status
     - Name
     - Condition
   * - 1
     - 4
     - malformed
     - the first range sample is not a multiple of 5, or the count is 0
   * - 2
     - 8
     - past the stored range
     - first + count is above 16,384, the range samples of a slot
   * - 3
     - 5
     - ping not held
     - neither slot holds the ping
   * - 4
     - 8
     - past the stored range
     - the slot is complete and first + count is above its written-row mark, which is the ping's window or 16,384
   * - 5
     - 6
     - span not yet written
     - the slot is being written and first + count is above its written-row mark
   * - 6
     - 7
     - queue full
     - four accepted entries are waiting or being sent
   * - 7
     - 0
     - accepted
     - none of the above. The entry's resent packets and one end answer start when it is accepted, or once the entry accepted before it has queued its end answer, and can leave before the datagram's reply

The data word describes the named ping's slot as the check saw it, and is 0 for status 4. For status 8 from the first check it is the slot word if the ping is held and 0 if not:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - 0 not held, 1 being written, 2 complete
   * - 29:15
     - 0
   * - 14:0
     - written-row mark, range samples 0 to mark - 1 are held. 0 when not held

An entry is never made to wait for the live writer. Status 6 is the only refusal worth asking again for: a host that gets it asks again once the mark has passed its span. Status 8 will not change for that ping, and status 5 and 7 depend on later pings and entries.

Opcode 3 datagrams take datagram status 0 and these entry results. The ping store answers an entry 18 clocks after the control engine starts it, and the engine sees the answer one clock later through the answer register in ``host_path``.

Resent packets
--------------

A resent packet is a beam packet of the specification's format, sent to the beam destination (``DEST_MAC``, ``DEST_IP``, ``DEST_PORT``) from port 0x4D42. Its fields differ from a live packet's only as follows:

.. list-table::
   :header-rows: 1

   * - Field
     - In a resent packet
   * - sequence number
     - the resend counter, which counts resent packets from 0 after the ping enable rises
   * - first range sample, range samples in the packet
     - ``first + 5k`` for the request's ``k``-th packet, 5 range samples except in a last packet that ends the span
   * - flags bit 1 (resent)
     - set
   * - flags bit 2 (truncated)
     - clear, because a resent packet is never cut short
   * - flags bits 0 and 3 to 6, links out of use, transmit offset remainder
     - the slot's values when the packet's first range sample was read. They can have more bits set than the live packet had, and for a complete ping they are those of its last live packet
   * - flags bit 7
     - the group's saturation bit, set if the sector saturated in any range sample of the five that start at the packet's first range sample and have been written
   * - PPS seconds and ticks
     - those of the ping's own sync

End answer
----------

Once the last packet of an accepted entry has been queued, or its resend has stopped, the ping store sends one end answer to the beam destination from port 0x4D43, in the same stream as the resent packets and after them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic 0x4D43
   * - 2
     - 1
     - 0x83, resend end
   * - 3
     - 1
     - index of the entry in its datagram
   * - 4
     - 4
     - sequence number of the datagram
   * - 8
     - 1
     - outcome: 0 done, 1 stopped because a later ping claimed the slot or the slots were emptied
   * - 9
     - 1
     - sector
   * - 10
     - 2
     - range samples sent, from the first range sample on
   * - 12
     - 4
     - ping number
   * - 16
     - 2
     - first range sample, as requested
   * - 18
     - 2
     - count, as requested
   * - 20
     - 4
     - resend counter of the next resent packet

A stopped resend has sent whole packets only, so the range samples sent are a multiple of 5 and the host knows every range sample before ``first + sent`` has been resent. A done resend has sent ``count``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a resend of ping ``p - 2`` and the sync of ping ``p``, which claims its slot
     - packets whose reads were all granted before the claim are sent. The first read after the claim fails, the packet being assembled is dropped, and the end answer says stopped
   * - a resend request for ping ``p - 2`` in the clock of that sync
     - either status 5, or accepted and then stopped before its first packet with 0 range samples sent
   * - a resend read and the live writer on one SDRAM row
     - cannot meet. A row is read only while its slot holds the ping and the row is below the mark, and each ping writes each row once
   * - a resend request for the ping being written
     - accepted if the whole span is below the mark, otherwise status 6. The resend then runs beside the writer
   * - a resend request past the mark in the clock in which the ping's last row completes it
     - status 6 or status 8, depending on whether the check saw the slot before or after it turned complete
   * - the last write of a ping completing after its slot was claimed again
     - the slot table is not changed, so the new ping's mark is not moved
   * - a flag set in the ping while it is being resent
     - packets whose first range sample is read after the change carry it, earlier ones do not
   * - two or more accepted entries
     - resent one after the other in acceptance order, with their end answers in that order. The next starts after the previous one's end answer is queued
   * - a fifth entry while four are accepted and not finished
     - status 7, nothing queued
   * - a resend datagram repeated under the repeat rule of the host part (sequence number at most 1,023 behind its host's last one in the host table)
     - the stored reply byte for byte, or datagram status 6. The entries are not executed again, so no second set of packets or end answers follows
   * - resent packets and live packets
     - live packets go first at every record boundary. A resent packet or end answer starts only when the beam queue has room for two beam packets and no live packet is due or on its way, and a record that has started is finished. A live group can wait for one resent packet that started in the clock in which the group fell due
   * - ping enable rising
     - both slots are emptied. Accepted entries stop at their next read
   * - ping enable rising in the clock of a claim
     - both slots are emptied, and the claim then takes its slot
   * - ``clk_dsp`` reset
     - slots emptied and the queue cleared. Entries accepted before the reset get no end answer

SDRAM use
---------

The SDRAM holds nothing but the two ping store slots, and nothing in it survives a ``clk_dsp`` reset, which empties the slots. Range sample ``r`` of slot ``s`` is one row, in bank ``r mod 4`` and row ``4,096 s + floor(r / 4)``, and range samples from 16,384 on are not stored (``STORE_ROWS_BEYOND``). The live writer writes each row whole in one 512-word burst, and a resend reads one sector of a row, 128 consecutive words, per range sample. The column order and the controller's schedule are in the ping store and SDRAM controller parts of the specification.

At the pins, a reset starts the power-up sequence: CKE low for 16 clocks, NOP for 100 us, PRECHARGE ALL, eight AUTO REFRESH and LOAD MODE REGISTER with 0x027 (full-page bursts, sequential, CAS latency 2). ``STORE_STATUS`` bit 31 then rises. From then on the image issues only ACTIVE, WRITE, READ, BURST TERMINATE, PRECHARGE, AUTO REFRESH and NOP, with CKE high and DQM low. Auto precharge is never used. ``SDRAM_REFRESHES`` and ``SDRAM_TIMING`` give the host the refresh count and the longest refresh gap.

In simulation, a READ on the pins at ``clk_dsp`` edge E takes word j from DQ as it stands at edge E + 2 + j, so a part model must drive each word right after the SDRAM clock edge before the one for which it is valid. In the device the I/O cell register takes the word at edge E + 3 + j, as the interface timing budget in the SDRAM controller part of the specification derives.

Unit ports
----------

``store_path`` runs on ``clk_dsp`` with one reset, asserted asynchronously and released on a clock edge. The beam stream ports are ``host_path``'s entry registers, with the timing and rules of the packetizer's beam stream (host part of the interface document).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - ``clk_dsp`` and its reset
   * - ``beam_valid``, ``beam_index``, ``beam_range``, ``beam_last_range``
     - in
     - 1, 6, 16, 1
     - one beam of one range sample for all sectors per ``beam_valid`` clock
   * - ``beam_i``, ``beam_q``, ``beam_saturated``
     - in
     - 64, 64, 4
     - sector ``s`` at ``[16s +: 16]`` and bit ``s``
   * - ``beam_ping``, ``beam_ping_flags``, ``beam_links_out``, ``beam_tx_remainder``
     - in
     - 32, 7, 4, 48
     - the ping's header state, taken on beam 63 of every range sample
   * - ``sync_strobe``, ``ping_number``
     - in
     - 1, 32
     - from the beam path. The slot ``ping_number mod 2`` is claimed one clock after ``sync_strobe``
   * - ``stamp_seconds``, ``stamp_ticks``
     - in
     - 32, 32
     - the PPS timer's stamp of the latest sync, valid in the clock after ``sync_strobe``
   * - ``ping_enable``
     - in
     - 1
     - ``CONTROL`` bit 0. Its rise empties the slots, voids the queue and restarts the resend counter
   * - ``dest_mac``, ``dest_ip``, ``dest_port``
     - in
     - 48, 32, 16
     - beam destination, taken when a record starts
   * - ``access_start``, ``access_address``, ``access_wdata``, ``access_entry``, ``access_sequence``
     - in
     - 1, 32, 32, 7, 32
     - a resend entry from the control engine, a one-clock start with its fields. The next entry starts only after the previous one's ``access_done``
   * - ``access_done``, ``access_status``, ``access_rdata``
     - out
     - 1, 8, 32
     - one clock, 18 clocks after ``access_start``, with the entry result and data word
   * - ``tx_valid``, ``tx_data``, ``tx_last``, ``tx_ready``
     - out, out, out, in
     - 1, 8, 1, 1
     - resent packets and end answers as transmit records (14-byte prefix and UDP payload). A byte moves in a clock with ``tx_valid`` and ``tx_ready`` high
   * - ``tx_room_two``
     - in
     - 1
     - the beam queue has room for two beam packets and the bytes that can be on their way
   * - ``live_busy``
     - in
     - 1
     - the packetizer has a live packet due or on its way
   * - ``store_status``
     - out
     - 512
     - word ``i`` at ``[32i +: 32]``, read at register 0x0090 + ``i``
   * - ``pad_cke``, ``pad_cs_n``, ``pad_ras_n``, ``pad_cas_n``, ``pad_we_n``, ``pad_ba``, ``pad_a``, ``pad_dqm``
     - out
     - 1 each, 2, 13, 2
     - SDRAM command, address and mask, to the pad registers of ``sdram_io``
   * - ``pad_dq_out``, ``pad_dq_oe``, ``pad_dq_in``
     - out, out, in
     - 16, 1, 16
     - SDRAM data, to and from the pad registers

During ``rst`` ``access_done`` and ``tx_valid`` are low and no SDRAM command is issued. After it the controller runs its power-up sequence (about 100 us) before the first row is written. A ping whose range samples come earlier than that fills the row queue, its fifth row is counted as lost, and the rest of that ping is not stored.

