=====================
Clock and reset plan
=====================

The image has thirteen clocks: four PLL outputs, the four forwarded 192 MHz link clocks with their four dividers, and the PHY's receive clock. Nine of them run on global networks, and each board's edge clock runs on the edge clock network of its bank. The placement below is that of run 15, seed 2 with the clock buffers of ``mbes_clocks``, read from the nextpnr log and the routed netlist. PLL A is placed at ``EHXPLL_LL`` and PLL B at ``EHXPLL_UL``. Frequencies, sources and the crossing rules are in the specification, section Clock domains and resets.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Phase
     - Buffer and network as placed
     - Clock pins
   * - ``clk_dsp``
     - pin ``ref_clk_24m`` (W2), PLL A CLKOP
     - 96 MHz
     - reference
     - DCCA ``LDCC3``, global 6
     - 45,509: 44,543 flip-flops, 240 EBR ports, 600 LUT RAM write clocks, 80 multipliers, 46 I/O registers
   * - ``sdram_clk_shifted``
     - PLL A CLKOS
     - 96 MHz
     - 210 degrees after ``clk_dsp`` (``SDRAM_CLOCK_PHASE``)
     - DCCA ``sdram_clock_buffer`` at ``LDCC6``, global 8
     - 4: its reset synchronizer and the SDRAM clock pin's ODDRX1F
   * - ``link_eclk[k]``
     - PCLK pins ``fe_a_clk`` (N6), ``fe_b_clk`` (K4), ``fe_c_clk`` (N21), ``fe_d_clk`` (K23)
     - 192 MHz
     - unknown, locked in frequency to the sample clock
     - ECLKSYNCB and edge clock buffer: boards A and B in bank 7 (ECLK0, ECLK1), C and D in bank 2 (ECLK0, ECLK1)
     - the board's two IDDRX2F and its CLKDIVF
   * - ``link_clk[k]``
     - CLKDIVF of board k, divide by 2 (CLKDIV0 and CLKDIV1 on each side)
     - 96 MHz
     - aligned to the edge clock when the divider leaves reset
     - DCCA ``LDCC4``, ``LDCC1``, ``RDCC4``, ``RDCC1`` for boards A to D, globals 3, 2, 1 and 0
     - link receiver k, its LUT RAM and alignment buffer write port
   * - ``eth_rx_clk``
     - PCLK pin ``rgmii_rxc`` (A12), from the PHY
     - 125 MHz
     - from the PHY, with its receive delay
     - DCCA ``TDCC2``, global 4
     - MAC receive, the receive IDDRX1F cells
   * - ``eth_tx_clk``
     - pin ``eth_clk_25m`` (A2), PLL B CLKOP
     - 125 MHz
     - reference of PLL B
     - DCCA ``TDCC0``, global 5
     - MAC transmit, the transmit ODDRX1F cells
   * - ``eth_txc_clk``
     - PLL B CLKOS
     - 125 MHz
     - 90 degrees after ``eth_tx_clk``
     - DCCA ``txc_clock_buffer`` at ``TDCC3``, global 7
     - 1: the TXC pin's ODDRX1F

``ref_clk_24m`` and ``eth_clk_25m`` reach only their PLLs. nextpnr relates none of these clocks to another, so a path between any two of them is a crossing and is listed in the specification's crossing table, including the two phase-shifted pairs.

Global networks
===============

nextpnr-ecp5 0.11.1 inserts its own DCCA for every clock it promotes and routes those buffers in the reverse order of promotion, so here ``clk_dsp``, promoted first for its load count, comes last. A clock that drives only clock pins of flip-flops, LUT RAM and I/O registers takes the lowest free global, and a clock that also drives block RAM or multiplier clocks needs one of globals 0 to 7. With the two PLL phase outputs routed first on globals 0 and 1, the seven clocks that drive block RAM or multipliers had six globals left, and ``clk_dsp`` was skipped without a message. Its 45,509 clock pins had no connection in the bitstream while the timing report passed, because nextpnr gives clock networks no delay. Both phase outputs now have a DCCA instantiated in ``mbes_clocks``. nextpnr routes those buffers after its own, so the seven large clocks take globals 0 to 6. The crossing check fails any clock net that reaches clock pins without routing.

Resets
======

Every reset is asserted asynchronously and released by a ``reset_sync`` of three flip-flops on its own clock. The root of each domain is below. The ``clk_dsp`` root feeds one copy per unit, so each unit's reset net stays local, and the copies below a unit's copy are further local copies. Each copy leaves reset three clocks after the one that feeds it. The parts of the host path and each sector's ring and beamformer sit behind a second copy below their unit's, and the SDRAM controller behind a third, below the ping store's. The ``phy_reset_n`` pin is no domain reset. It holds the PHY from configuration until the ``clk_dsp`` root has been released for 2^20 clocks in all (10.92 ms when no later reset comes first) and is never asserted again (interface document, pins).

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Asserted by
     - Drives
   * - ``dsp_reset``
     - ``clk_dsp``
     - ``reset_n`` pin low, PLL A unlocked
     - the copies below, the RXC activity detector, the PPS, lock and DTR synchronizers, and the roots of the Ethernet and SDRAM clock resets
   * - ``links_reset``
     - ``clk_dsp``
     - ``dsp_reset``
     - aligner and the four link monitors, whose restart outputs reset the link domains
   * - ``sector_resets[s]``
     - ``clk_dsp``
     - ``dsp_reset``
     - the element bus stage and DDC of sector s
   * - ``beams_reset``, then ``beams.sectors[s].sector_reset``
     - ``clk_dsp``
     - ``dsp_reset``
     - steering, ping timing and requantizer, then the ring and beamformer of sector s
   * - ``host_reset``, then ``host.control_reset``, ``registers_reset``, ``health_reset``, ``packets_reset``, ``local_reset``, ``entry_reset``, ``store_reset`` and ``host.store.controller_reset``
     - ``clk_dsp``
     - ``dsp_reset``
     - datagram entry, control engine, register file, health and flash unit, PPS timer, packetizer and beam stream multiplexer, ping store and SDRAM controller
   * - ``ethernet_reset``
     - ``clk_dsp``
     - ``dsp_reset``
     - the ``clk_dsp`` side of the Ethernet queues and counters
   * - ``pads_reset``
     - ``clk_dsp``
     - ``dsp_reset``
     - the four link pad start-up sequencers and the sample clock and sync output registers
   * - ``sdram_pads_reset``
     - ``clk_dsp``
     - ``dsp_reset``
     - the SDRAM command, address and data registers in the I/O cells
   * - ``sdram_reset``
     - ``sdram_clk_shifted``
     - ``dsp_reset``
     - the SDRAM clock pin's ODDRX1F, which holds the pin low
   * - ``links.link[k].link_reset``
     - ``link_clk[k]``
     - link monitor k: ``clk_dsp`` reset, restart register, link lost (held 16 clocks)
     - link receiver k and its flags toggles
   * - ``eth_rx_reset``
     - ``eth_rx_clk``
     - ``dsp_reset``, RXC stopped
     - RGMII receive registers, MAC receive, the write sides of the control and request queues, the receive settings synchronizer and event count sources
   * - ``eth_tx_reset``
     - ``eth_tx_clk``
     - ``dsp_reset``, PLL B unlocked
     - RGMII transmit registers and the TXC ODDRX1F, MAC transmit, the read sides of the beam, reply and request queues, the transmit settings synchronizer
   * - ``ethernet.dsp_reset_at_tx``
     - ``eth_tx_clk``
     - ``ethernet_reset``
     - the source side of the sent-packet count, which only ``clk_dsp`` clears
   * - ``read_reset_sync`` and ``write_reset_sync`` of each queue (``control_queue.crossing``, ``request_queue``, ``beam_queue.fifo``, ``reply_queue.fifo``)
     - the other side's clock
     - the other side's reset
     - that side of the queue, so either reset clears the queue as a whole
   * - ``source_reset_sync`` of ``fcs_error_count``, ``dropped_count``, ``sent_count``
     - ``clk_dsp``
     - the count's source reset
     - masks the count difference until the source reset has passed

``ethernet.control_queue.buffer`` also has a pair of synchronizers, but both of its sides run on ``clk_dsp``.

What each reset does alone is given in the specification's reset table for ``clk_dsp``, a link, ``eth_rx_clk`` and ``eth_tx_clk``. The copies of the ``clk_dsp`` reset never assert alone. ``sdram_clk_shifted`` is reset only with ``clk_dsp``, and holding it only stops the SDRAM clock pin, which the controller's power-up sequence after every ``clk_dsp`` reset expects.
