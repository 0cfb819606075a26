Ethernet path interface
=======================

Ports
-----

``eth_path`` has three clock domains. Each reset is asserted asynchronously and released on an edge of its own clock, as the top level's reset synchronizers make it. Outputs are registered unless marked.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_dsp``, ``rst_dsp``
     - in
     - 1
     -
     - processing clock and its reset
   * - ``eth_rx_clk``, ``rst_eth_rx``
     - in
     - 1
     -
     - PHY receive clock and its reset
   * - ``eth_tx_clk``, ``rst_eth_tx``
     - in
     - 1
     -
     - transmit clock from PLL B and its reset
   * - ``gmii_rx_data``, ``gmii_rx_dv``, ``gmii_rx_er``
     - in
     - 8, 1, 1
     - ``eth_rx_clk``
     - received bytes from the RGMII cells, one per clock, registered inside before use
   * - ``gmii_tx_data``, ``gmii_tx_en``, ``gmii_tx_er``
     - out
     - 8, 1, 1
     - ``eth_tx_clk``
     - bytes to the RGMII cells, one per clock. ``gmii_tx_data`` is 0 while ``gmii_tx_en`` is low
   * - ``rx_valid``, ``rx_data``, ``rx_last``, ``rx_ready``
     - out, out, out, in
     - 1, 8, 1, 1
     - ``clk_dsp``
     - received control datagrams, below. A byte moves in a clock with ``rx_valid`` and ``rx_ready`` high
   * - ``reply_valid``, ``reply_data``, ``reply_last``, ``reply_ready``
     - in, in, in, out
     - 1, 8, 1, 1
     - ``clk_dsp``
     - control replies as transmit records, below. ``reply_ready`` is a flop gated by the queue's reset
   * - ``beam_tx_valid``, ``beam_tx_data``, ``beam_tx_last``, ``beam_tx_ready``
     - in, in, in, out
     - 1, 8, 1, 1
     - ``clk_dsp``
     - beam packets as transmit records. ``beam_tx_ready`` is a flop gated by the queue's reset
   * - ``beam_tx_abort``
     - in
     - 1
     - ``clk_dsp``
     - with ``beam_tx_last``: the beam record is rolled back and never sent, and it is counted neither as taken nor as lost
   * - ``beam_tx_room``
     - out
     - 1
     - ``clk_dsp``
     - a whole beam record of 1,326 bytes fits into the beam queue now, behind any record under way
   * - ``beam_tx_room_two``
     - out
     - 1
     - ``clk_dsp``
     - 2 x 1,326 + 18 bytes fit into the beam queue now, which covers two beam records and the bytes that the beam stream multiplexer and the ping store's sampling can add
   * - ``device_mac``, ``device_ip``
     - in
     - 48, 32
     - ``clk_dsp``
     - the device's addresses, quasi-static. They reach the Ethernet domains through two-flop synchronizers, so a frame handled within a few clocks of a change may see a mix of old and new bits
   * - ``rx_fcs_errors``
     - out
     - 32
     - ``clk_dsp``
     - received frames that ended with a bad FCS or ``gmii_rx_er``, or were shorter than 64 bytes
   * - ``rx_dropped``
     - out
     - 32
     - ``clk_dsp``
     - good frames addressed to the device that were not handled, below
   * - ``tx_packets``
     - out
     - 32
     - ``clk_dsp``
     - beam records that left whole on GMII, below
   * - ``tx_lost``
     - out
     - 32
     - ``clk_dsp``
     - beam records handed over that never left whole, below

Received datagrams
------------------

A datagram is presented only when it is whole in the clk_dsp buffer, and ``rx_valid`` stays high from its first byte to its last while the reader takes bytes. ``rx_last`` marks the last byte. Datagrams come out in the order their frames ended.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 6
     - source MAC address of the frame
   * - 6
     - 4
     - source IPv4 address
   * - 10
     - 2
     - UDP source port
   * - 12
     - UDP length - 8
     - UDP payload, without the Ethernet padding

A datagram with an empty payload is 12 bytes long, and the longest is 1,484 bytes.

Transmit records
----------------

Beam packets and replies are written as records. A record is committed with its last byte and is sent only once it is whole.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 6
     - destination MAC address
   * - 6
     - 4
     - destination IPv4 address
   * - 10
     - 2
     - UDP destination port
   * - 12
     - 2
     - UDP source port
   * - 14
     - 0 to 1,472
     - UDP payload

Rules at the record ports:

- ``*_valid`` may fall between bytes. ``*_ready`` falls only while the queue is full or in reset.
- A record shorter than 14 or longer than 1,486 bytes is taken to its last byte and dropped. It is neither sent nor counted.
- A beam record is 1,326 bytes. The beam queue holds 4,096 bytes and 16 records, so three beam records fit. ``beam_tx_room`` is judged two clocks late against a margin of five bytes, two for the lateness and three for the bytes that the queue's input and write stages hold, so it never promises room that a byte in flight has used. Once room was given, ``beam_tx_ready`` stays high for the whole record unless a reset intervenes. ``beam_tx_room_two`` is judged the same way against its own threshold.
- A record that ends with ``beam_tx_abort`` is rolled back like one of a wrong size.
- When the queue is cleared by a reset of ``eth_tx_clk`` while a record is under way, ``*_ready`` is low during the reset, and the rest of the record is then taken to its last byte and dropped, because its head is gone.

Frames sent
-----------

A record becomes one UDP frame. The source addresses are ``device_mac`` and ``device_ip``.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - EtherType
     - 0x0800
   * - IPv4 version and header length, type of service
     - 0x45, 0x00
   * - total length
     - record length + 14
   * - identification
     - one count for every IPv4 frame sent (UDP and ICMP), 1 for the first after a reset of ``eth_tx_clk``
   * - flags and fragment offset
     - 0x4000 (don't fragment)
   * - TTL, protocol
     - 64, 17
   * - UDP length, checksum
     - record length - 6, 0

An echo reply has the same IPv4 header with protocol 1 and the request's total length.

Frames shorter than 60 bytes are padded with zeros before the FCS. The preamble is seven 0x55 bytes and the SFD. At least 12 idle bytes separate two frames, and back-to-back frames are 33 bytes apart because of the record load and the header arithmetic.

A beam frame is 8 + 1,358 bytes with FCS and takes 1,399 byte times with its share of the gap, 11.2 us. The beam rate of 24,000 packets per second uses 27 % of the line, and live plus resent packets at the same rate use 54 %.

Queue order
-----------

Beam packets are sent in the order they were written, and so are replies and ARP or echo replies among themselves. Between the three queues the transmitter goes round in the order beam, control reply, ARP or echo reply, starting after the queue it served last and skipping empty ones. The choice is made when the previous frame's gap has ended.

.. list-table::
   :header-rows: 1

   * - Waiting when the transmitter chooses
     - Last served
     - Sent next
   * - beam and control reply
     - beam
     - control reply
   * - beam and control reply
     - control reply or ARP/echo
     - beam
   * - all three
     - beam
     - control reply, then ARP/echo, then beam
   * - any
     - none since reset
     - beam first

A waiting reply therefore waits for the frame on the wire and at most one beam frame and one reply of the other kind.

Frames answered
---------------

.. list-table::
   :header-rows: 1

   * - Frame
     - Accepted when
     - Outcome
   * - ARP
     - destination MAC is the device's or broadcast, EtherType 0x0806, hardware type 1, protocol 0x0800, lengths 6 and 4, operation 1 (request), target IP is the device's
     - ARP reply to the frame's source MAC, with the device's addresses as sender and the frame's source MAC and sender IP as target
   * - ICMP echo
     - destination MAC is the device's, IPv4 with header length 5, good header checksum, no fragment (MF clear, offset 0), destination IP is the device's, protocol 1, type 8, code 0, total length 28 to 1,500
     - echo reply with the request's identifier, sequence and data, at most 1,472 data bytes
   * - control datagram
     - the same IPv4 checks, protocol 17, destination port 0x4D43, UDP length 8 to the IP payload length, total length at most 1,500
     - datagram to ``rx_*``

Every accepted frame must also end with a good FCS, without ``gmii_rx_er``, and be at least 64 bytes long and long enough for its IP total length. The UDP checksum and the request's ICMP checksum are not checked. The echo reply's checksum is the request's, updated for the type change (RFC 1624), so a request with a bad ICMP checksum gets a reply with a bad one. Other frames, IPv4 broadcasts and IP options among them, are ignored without a count.

``rx_dropped`` counts a frame that passed these checks but was not handled: an echo request or control datagram with a total length above 1,500, and a frame whose queue was full or was reset while the frame was received.

Counters
--------

Each counter is held in ``clk_dsp`` and counts events of its own domain, crossed as a 4-bit Gray count through a two-flop synchronizer. An event shows within about five ``clk_dsp`` clocks. The counters wrap at 2^32 and are cleared only by ``rst_dsp``. A reset of ``eth_rx_clk`` leaves ``rx_fcs_errors`` and ``rx_dropped`` alone, but an event in the last clocks before it may be lost.

A beam record is handed over when the beam queue takes its last byte and its length is legal, 14 to 1,486 bytes. This is what the packetizer counts in ``TX_PACKETS``. Every record handed over since the last ``rst_dsp`` ends in exactly one of two counters:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Counted in
     - When
   * - the frame leaves whole, its last FCS byte on ``gmii_tx_data`` before any reset stops the output
     - ``tx_packets``
     - about five ``clk_dsp`` clocks after that byte
   * - the record is cleared from the queue or its frame is cut on the line by a reset of ``eth_tx_clk``
     - ``tx_lost``
     - at the fifth ``clk_dsp`` edge after the queue's write side leaves reset
   * - the queue was cleared after the record's first byte and before its last, so the rest is dropped
     - ``tx_lost``
     - one ``clk_dsp`` clock after its last byte is taken

So once the queue is quiet, the records handed over since the last ``rst_dsp`` equal ``tx_packets + tx_lost`` exactly. Between a loss and its count a read can see the sum short by the records still in flight, never above. A reset of ``eth_tx_clk`` does not stop the Gray count of sent frames, so a frame that ends in the clock before such a reset is counted once and not lost.

A reset of ``clk_dsp`` clears both counters. The records that it clears from the queue, and a frame that it cuts or that ends after the queue was cleared, were handed over before the reset, so they are counted neither as sent nor as lost after it. A record cut at the write side by ``rst_dsp`` was never handed over. Control replies and ARP or echo replies are never counted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Receive
     - Transmit
     - Ports
   * - ``rst_eth_rx``
     - The frame under way is dropped without a count. The receive crossing and the ARP/echo queue are cleared. After the reset a frame is taken only from its preamble on, so a frame whose first byte comes in the first clock after the reset is received
     - An ARP or echo reply being sent is ended with ``gmii_tx_er``. Beam packets and control replies go on
     - ``rx_*`` keeps handing over the datagrams that were whole in the clk_dsp buffer before the reset
   * - ``rst_eth_tx``
     - none
     - The frame being sent stops at once (``gmii_tx_en`` falls). The beam, reply and ARP/echo queues are cleared. The transmitter starts with a 12-byte gap. Beam records lost this way are counted in ``tx_lost``
     - ``beam_tx_ready``, ``reply_ready`` and ``beam_tx_room`` are low from the reset until a few ``clk_dsp`` clocks after it ends
   * - ``rst_dsp``
     - The receive crossing and the clk_dsp buffer are cleared. A datagram frame under way when its queue is cleared is dropped, and counted if the reset has ended by the frame's end
     - The beam and reply queues are cleared, and a beam or reply frame still reading its queue ends with ``gmii_tx_er``. A frame that has read its last byte goes out whole. ARP and echo replies go on
     - ``rx_valid``, ``*_ready`` and ``beam_tx_room`` are low during the reset. The counters are cleared

Apart from beam records in ``tx_lost``, records and datagrams lost in a reset are not counted by the unit.
