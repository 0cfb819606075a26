==========
I/O timing
==========

Every external interface of the image has a timing budget worked out by hand, because nextpnr times the fabric but not the paths through the I/O cells (IDDRX2F, IDDRX1F, ODDRX1F, DELAYF, USRMCLK and the pad buffers). Two scripts do the arithmetic. ``tools/sdram_budget.py`` covers the SDRAM, and ``tools/io_budget.py`` covers the front-end links, RGMII, the outputs to the front ends and PPS. Both run in CI as the ``sdram_budget`` and ``io_budget`` checks. The margins below come from ``python3 tools/io_budget.py`` and ``python3 tools/sdram_budget.py`` at commit ``b36e501``.

Sources of the figures
======================

Cell figures are read at run time from the Trellis timing database of speed grade 7 (``cells.json`` of ``speed_7``), by cell type and field. The database has one figure per I/O type for each buffer, whatever the drive strength, slew rate and load. Where it lists three corners, the scripts take the smallest and the largest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trellis cell type
     - Field
     - Value (ns)
   * - LVDS input buffer
     - ``PIO:IOTYPE=LVDS``
     - IOPath PAD to PADDI
     - 0.465 to 0.467
   * - LVDS output buffer
     - ``PIO:IOTYPE=LVDS``
     - IOPath PADDO to PAD
     - 1.011 to 1.013
   * - LVCMOS25 input buffer
     - ``PIO:IOTYPE=LVCMOS25``
     - IOPath PAD to PADDI
     - 0.857 to 0.940
   * - LVCMOS25 output buffer
     - ``PIO:IOTYPE=LVCMOS25``
     - IOPath PADDO to PAD
     - 1.841 to 1.844
   * - LVCMOS33 input buffer
     - ``PIO:IOTYPE=LVCMOS33``
     - IOPath PAD to PADDI
     - 0.956 to 1.055
   * - output register, clock to output
     - ``IOLOGIC:MODE=OREG``
     - IOPath CLK to IOLDO
     - 1.109
   * - ODDRX1F, clock to output
     - ``IOLOGIC:MODE=ODDRX1F``
     - IOPath CLK to IOLDO
     - 0.861 to 0.865
   * - IDDRX2F setup and hold at the edge clock
     - ``IOLOGIC:MODE=IDDRX2F``
     - SetupHold DI
     - 0.365 and 0.055
   * - IDDRX1F setup and hold
     - ``IOLOGIC:MODE=IDDRX1F``
     - SetupHold DI
     - 0.353 and 0.215

The DELAYF tap count comes from the Trellis tile database. Field ``IOLOGICA.DELAY.DEL_VALUE`` of tile ``PICL0`` has 7 bits, so a delay has 128 settings.

The database has no figure for DELAYF, ECLKSYNCB, CLKDIVF, the DCC or the global and edge clock networks, and nextpnr routes all of them at 0 ns. We read the routed delays of the pad test with ``tools/budget_clock_routes.py``, given to ``nextpnr-ecp5`` with ``--post-route`` on the netlist and LPF of ``tests/pinout/run_io_pnr.sh``. All 28 global clock routes to I/O cells came out at 0.000 ns, and so did the edge clocks to their IDDRX2F and CLKDIVF cells. Each forwarded clock reached its ECLKSYNCB, and RXC its DCC, at 0.250 ns. These insertion delays are therefore assumed, and two of the results below depend on them.

Assumed figures
===============

No part or board is fixed yet. Every figure in this table is assumed and is a constant at the top of ``tools/io_budget.py``. The SDRAM part and board figures are in the SDRAM part of the specification.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - front end, forwarded clock edge against the centre of either lane's bit, static
     - ±0.150 ns
     - assumed
   * - front end, lane bit edges against the forwarded clock, peak to peak
     - 0.100 ns
     - assumed
   * - cable, pair against pair of one cable, connectors and traces included
     - ±0.100 ns
     - assumed
   * - edge clock insertion, LVDS buffer output through ECLKSYNCB to the IDDRX2F
     - 0.6 to 1.2 ns
     - assumed
   * - DELAYF at 0 taps
     - 0.0 to 0.2 ns
     - assumed
   * - DELAYF tap
     - 25 ps
     - assumed
   * - drift of the link clock path against the data path after the taps are set
     - ±0.150 ns
     - assumed
   * - PHY, RXD valid before and after RXC at its pins, receive clock delay on
     - 1.2 ns and 1.2 ns
     - assumed
   * - PHY, RXD against RXC at its pins, receive clock delay off
     - ±0.5 ns
     - assumed
   * - PHY, TXD setup and hold needed at its pins, transmit delay off
     - 1.0 ns and 1.0 ns
     - assumed
   * - RGMII board, flight time of a data net against its clock net
     - ±0.100 ns
     - assumed
   * - RXC insertion, LVCMOS25 buffer output through the DCC and primary network to the IDDRX1F
     - 1.0 to 3.0 ns
     - assumed
   * - ``eth_txc_clk`` against ``eth_tx_clk`` at the I/O cells, PLL phase error included
     - ±0.200 ns
     - assumed
   * - half period error of either PLL B output
     - ±0.200 ns
     - assumed
   * - ``clk_dsp`` between any two output cells
     - ±0.300 ns
     - assumed
   * - front end, sync sampling point after each sample clock edge
     - 208.3 ns (a quarter sample period)
     - assumed, as the top-level testbench's front end does
   * - front end, sync setup and hold
     - 2.0 ns and 2.0 ns
     - assumed
   * - sample clock arrival between the longest and the shortest cable
     - 10 ns (2 m at 5 ns/m)
     - assumed
   * - shortest PPS high time
     - 1 us
     - assumed
   * - PPS route from the input buffer to the first synchronizer flop
     - 0.5 to 3.0 ns
     - assumed
   * - 24 MHz sample reference tolerance
     - ±50 ppm
     - assumed

Front-end links
===============

Each lane is captured by an IDDRX2F on the 192 MHz edge clock of its board. The edge clock comes from the forwarded clock pin through ECLKSYNCB and the bank's edge clock, and CLKDIVF divides it into ``link_clk``. Every lane pin passes a DELAYF before its IDDRX2F. The Trellis database gives IDDRX2F a setup and hold of 0 ns between its divided clock and the edge clock, and the start-up sequence of ``link_io`` releases CLKDIVF and both IDDRX2F while the edge clock is stopped, so they agree on the word boundary. The unit interval at 384 Mb/s is 2.604 ns, and we assume that the front end sends its clock centred on the bits.

At the IDDRX2F the edge clock is late by the LVDS buffer and the edge clock insertion. The bit is late by the LVDS buffer, the DELAYF at 0 taps and 25 ps per tap. Each lane has its own tap count, so lane-to-lane skew matters only through each lane's own sampling point. The comma search aligns every lane on its own and the aligner deskews whole samples, so an edge that samples a neighbouring bit costs nothing either.

``link_io`` loads a static tap count per lane from ``LINK_DELAY[k]`` whenever the link restarts. ``LOADN`` first returns both DELAYF cells to 0 taps, and one ``MOVE`` pulse per tap then climbs to the register value. Nothing in the RTL searches for the eye or follows it afterwards. ``LINK_DELAY`` resets to 26 taps on both lanes of every board, the best fixed setting with the assumed figures, and a host can refine it with the sweep below.

.. list-table::
   :header-rows: 1

   * - Path
     - Margin (ns)
     - Result
   * - tap range (127 taps, 3.175 ns) against one unit interval
     - 0.571
     - pass
   * - lane at the tap found by a sweep, each side
     - 0.880
     - pass
   * - lane at the reset value of ``LINK_DELAY`` (26 taps), early side
     - 0.235
     - pass
   * - lane at the reset value of ``LINK_DELAY`` (26 taps), late side
     - 0.245
     - pass

A sweep by the host finds a lane's setting. The error counters are kept per board and count only while the board is locked, and a board locks only when both lanes are good. The sweep therefore moves both lanes of a board together until the board locks, then moves each lane alone with the other held at a working tap. Every tap is judged by lock, restarts and the CRC and code error counts over some pings, and the middle of the widest error-free run of taps is the setting. The sweep measures the eye as it is on the board, so the static skews and the spread of the assumed delays drop out. What is left per side is half the eye after jitter, setup and hold (2.084 ns), less half a tap and the drift, which gives 0.880 ns. Each restart costs the lock time of about 9 sample periods and the current ping, so the sweep belongs to start-up. No such procedure is part of this image and none has been run.

At 0 taps the edge clock insertion is not made up on the data side, so the sampling edge sits 0.4 to 1.2 ns after the bit centre and the late side is short by 0.405 ns. That was the reset value until DR-31. With the assumed figures a fixed setting holds on both sides for taps 17 to 35 and 121 to 127, and tap 26 is best with 0.235 ns on its smaller side, so 26 is the reset value. It leaves 0.2 ns per side against the assumed spread of the insertion, so a board whose insertion lies outside the assumed range needs the sweep.

RGMII receive
=============

RXC enters on the PCLK pin A12 and drives ``eth_rx_clk`` through the global network, which also clocks the five IDDRX1F cells. RXD and RX_CTL go straight from their buffers to the IDDRX1F cells with no delay. The image never drives MDIO, so the PHY's delay modes are set by its strap pins. The board must strap the receive clock delay off, so that RXD changes with RXC at the PHY's pins (within ±0.5 ns, assumed) and the clock insertion through the global network places the sampling edge in the bit.

At the IDDRX1F the clock is later than the data by the insertion through the DCC and the primary network. With the receive clock delay off, both margins hold for an insertion of 1.036 to 3.101 ns, against the assumed 1.0 to 3.0 ns, and setup is short by 0.036 ns at the short end (DR-30). With the delay on, the hold margin would be -2.198 ns at the long end and -0.198 ns at the short end, and only an insertion of 0.801 ns or less would hold, which is why the strap is fixed off.

.. list-table::
   :header-rows: 1

   * - Path
     - Margin (ns)
     - Result
   * - receive setup, PHY clock delay off (as built)
     - -0.036
     - listed miss, DR-30, at an insertion of 1.0 ns
   * - receive hold, PHY clock delay off (as built)
     - 0.102
     - pass
   * - receive setup, PHY clock delay on (``--phy-rx-delay-on``)
     - 1.664
     - pass
   * - receive hold, PHY clock delay on
     - -2.198
     - fails

The remaining miss is 36 ps at the short end of an assumed range. A delay on the data only moves the window towards longer insertions, so it cannot close this corner. The real insertion, from a board or a vendor figure, decides whether the corner exists at all.

RGMII transmit
==============

TXD and TX_CTL leave ODDRX1F cells on ``eth_tx_clk``, and TXC leaves an ODDRX1F on ``eth_txc_clk``, which PLL B places 90 degrees (2.0 ns) later. Data and clock use the same cell and buffer types, so only the spread of those figures, the skew between the two PLL outputs at the I/O cells and the board skew remain. The PHY runs with its transmit delay off. The falling-edge half of each word leaves on the falling edge of ``eth_tx_clk`` and is taken at the falling edge of TXC, so it also carries the half period error of both PLL outputs.

.. list-table::
   :header-rows: 1

   * - Path
     - Margin (ns)
   * - setup at the PHY, rising edge
     - 0.693
   * - hold at the PHY, rising edge
     - 0.493
   * - setup at the PHY, falling edge
     - 0.293
   * - hold at the PHY, falling edge
     - 0.493

The TXC phase is read from ``ETH_TXC_PHASE`` in ``rtl/io/mbes_clocks.v``. A phase of 0 degrees fails setup and 180 degrees fails hold, and both are kept as bad inputs.

SDRAM
=====

The SDRAM budget, the row refresh interval at the reference tolerance and the SDRAM clock phase of the testbenches are in the SDRAM controller part of the specification. Its smallest timing margin is 2.195 ns (read hold) with the SDRAM clock at 210 degrees, and the longest row refresh interval is 63.923 ms with the reference 50 ppm slow, against 64 ms.

Outputs to the front ends
=========================

The sample clock and the ping sync of every board leave output registers (OFS1P3DX) on ``clk_dsp`` through true LVDS outputs, and they reach the pins 2.120 to 2.122 ns after the ``clk_dsp`` edge at their cells (OREG and the LVDS buffer). Both pairs of a board use the same cell and buffer, so at the front end they differ only by the ``clk_dsp`` skew between their two cells, the spread of the cell figures and the pair skew of the cable (0.402 ns in all). The ping sync changes only at clocks 0 and 40 of a sample period, which are the edges of the sample clock, and the front end samples it 208.3 ns after each edge.

.. list-table::
   :header-rows: 1

   * - Path
     - Margin (ns)
   * - ping sync setup at the front end
     - 205.931
   * - ping sync hold at the front end
     - 205.931
   * - sample instants across boards against half a sample period
     - 406.365

Every board must see a marker in the same sample period. Each board samples the sync against the sample clock of its own cable, so the cable length cancels. Between boards the sample instants differ by the ``clk_dsp`` skew and the cable lengths, 10.3 ns with the assumed figures. This is far inside half a sample period, and it appears as a fixed phase per board (1.3 degrees at 345 kHz) that the image does not correct.

PPS input
=========

``pps_in`` is an LVCMOS33 input with no I/O register. It reaches the two-flop synchronizer in the top level through the fabric, on a path that nextpnr does not constrain, and ``pps_timer`` registers it once more before the edge logic. The tick count restarts at the third ``clk_dsp`` edge after the one that first samples the high level, which is 3 to 4 periods after the pin edge plus the input buffer and the route. The host can take off the fixed 3 periods.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - time stamp uncertainty, one period and the spread of buffer and route
     - 1.25 ticks (13.0 ns)
   * - PPS high time against two ``clk_dsp`` periods (20.8 ns)
     - 979.2 ns of margin
   * - ticks per PPS second off 96,000,000 at the reference tolerance
     - up to 4,800

The ticks count the 96 MHz made from the sample reference, so a tick count read as time at 96 MHz is off by up to 50 us by the end of a second. The image does not measure the ticks per second, and the host has to allow for this.

Configuration flash
===================

The flash read path through USRMCLK has its own budget with assumed figures in the health and flash part of the specification (17.7 ns of margin at 12 MHz). It is not part of ``io_budget``.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - Command
   * - ``sdram_budget``
     - ``tools/sdram_budget.py``, which must pass, then ``--phase 120`` (fails on read hold) and ``--ppm 1500`` (fails on the row refresh interval)
   * - ``io_budget``
     - ``tools/io_budget.py``, which must pass with its listed misses, then every bad input of ``tests/cases/io_budget/bad_inputs.txt``

``io_budget`` passes when every margin is positive or is a listed miss. A listed miss is a negative margin of the design as built that has a review row, and it is printed as ``MISS`` with that row. A listed miss that turns positive fails the check, so the list has to follow the design.

Each bad input must fail on its named row:

.. list-table::
   :header-rows: 1

   * - Input
     - Row that fails
   * - ``--delay-step 0.02``
     - tap range against one unit interval
   * - ``--link-taps 0``
     - lane at 0 taps, late side
   * - ``--link-taps 60``
     - lane at 60 taps, early side
   * - ``--txc-phase 0``
     - transmit setup, rising edge
   * - ``--txc-phase 180``
     - transmit hold, rising edge
   * - ``--phy-rx-delay-on``
     - receive hold, PHY clock delay on
   * - ``--front-end-sample 1``
     - ping sync setup at the front end
   * - ``--pps-width 15``
     - PPS high time against two ``clk_dsp`` periods

Either script fails when the Trellis database, a cell figure or an RTL parameter that it reads is missing.

What is not covered
===================

- Every figure that the Trellis database lacks is assumed. Most of all, the edge clock and RXC insertion delays decide DR-30 and the reset value of ``LINK_DELAY`` (DR-31), and they must be measured or taken from the vendor.
- The Trellis buffer figures ignore drive strength, slew rate and load.
- PLL jitter, crosstalk and simultaneous switching are not modelled apart from the assumed skews.
- The simulation models of the I/O cells add no delay, so no simulation checks these budgets. Nothing here has run on a board.
- The link sweep is described above but not written or run.
