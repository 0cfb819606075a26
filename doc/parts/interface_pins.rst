Pins, banks and clocks
======================

The receive image uses 112 of the 259 I/O of the LFE5U-85F in CABGA554 for 92 top-level port bits. Every pin was taken from the Trellis database of the package (``iodb.json``), and ``tools/check_pinout.py`` checks ``constraints/mbes.lpf`` against that database and against the top-level port list on every run. The front-end pairs sit on the left and right sides at 2.5 V, the Ethernet PHY on the top at 2.5 V, the SDRAM on the top at 3.3 V, and the slow control pins and the flash at the bottom at 3.3 V.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Pins used
     - Contents
   * - 7
     - left
     - 2.5 V
     - 16 of 32
     - receive pairs of boards A and B, sample clock and sync of board A
   * - 6
     - left
     - 2.5 V
     - 5 of 48
     - sample clock and sync of board B, 24 MHz reference
   * - 2
     - right
     - 2.5 V
     - 16 of 32
     - receive pairs of boards C and D, sample clock and sync of board C
   * - 3
     - right
     - 2.5 V
     - 4 of 48
     - sample clock and sync of board D
   * - 0
     - top
     - 2.5 V
     - 16 of 32
     - RGMII, MDC, MDIO, PHY reset, 25 MHz crystal
   * - 1
     - top
     - 3.3 V
     - 39 of 40
     - SDRAM
   * - 4
     - bottom
     - 3.3 V
     - 11 of 14
     - PPS, external reset, PROGRAMN drive, LEDs, spares
   * - 8
     - configuration
     - 3.3 V
     - 5 of 13
     - flash select and data

The LPF states every bank voltage with a ``BANK n VCCIO`` line. nextpnr skips these lines, but the pinout check requires one for every used bank and fails when an I/O standard in the bank needs another voltage. The one spare pin of bank 1 is A24, a PLL input, so a 3.3 V clock can still be brought in there.

Front-end links
---------------

Each board has three LVDS input pairs (forwarded 192 MHz clock, lane 0, lane 1) and two true LVDS output pairs (sample clock, ping sync). Differential ports are single Verilog ports placed on the true pin of the pair with ``IO_TYPE=LVDS``. The rules that the check enforces come from the Trellis tile database:

- LVDS inputs exist only on the A and C sites of the left and right banks (2, 3, 6, 7).
- True LVDS outputs exist only on A sites of those banks, so every output pair is an A/B pair.
- The complement pin of a pair carries nothing else.
- Inputs use the on-die 100 ohm termination (``DIFFRESISTOR=100``). This assumes that the board has no termination resistor of its own.

Edge clocks
~~~~~~~~~~~

The routing graph of the device shows that any left PCLKT pin reaches any of the four left ECLKSYNC cells, and likewise on the right. The divider input is more restricted. CLKDIV L0 can take only ECLK0 of bank 6 or bank 7, and L1 only ECLK1, with R0 and R1 the same for banks 2 and 3. Two boards on one side must therefore run on different edge clock indices.

The plan put each board in its own bank. That layout is legal silicon, but nextpnr 0.11 cannot produce it. When it promotes an edge clock it takes the lowest free index of the bank that holds the IDDRX2F cells, so every board gets index 0 and both dividers of a side are assigned the same CLKDIV cell. With the pack test on that layout nextpnr reports ``Promoted 'link[1].cells.eclk' to bank 6 ECLK0`` and stops with ``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``. We therefore put the receive pairs of both boards of a side in one bank. The bank has two edge clocks, so nextpnr gives the two boards different indices whatever order it meets them in, and the dividers land on L0 and L1 (or R0 and R1). The output pairs of boards B and D stay in banks 6 and 3.

.. list-table::
   :header-rows: 1

   * - Board
     - Forwarded clock
     - Lanes
     - Edge clock in the pack test
     - Divider
     - Outputs
   * - A
     - N6 (PCLKT7_0)
     - M6, H4 (bank 7)
     - bank 7 ECLK0
     - CLKDIV L0
     - F5, F2 (bank 7)
   * - B
     - K4 (PCLKT7_1)
     - K5, J6 (bank 7)
     - bank 7 ECLK1
     - CLKDIV L1
     - L2, N1 (bank 6)
   * - C
     - N21 (PCLKT2_0)
     - M21, H23 (bank 2)
     - bank 2 ECLK0
     - CLKDIV R0
     - F22, F25 (bank 2)
   * - D
     - K23 (PCLKT2_1)
     - K22, J21 (bank 2)
     - bank 2 ECLK1
     - CLKDIV R1
     - L25, N26 (bank 3)

Which board of a side gets index 0 is nextpnr's choice and can change with the netlist. Either assignment is legal. The pinout check fails on a layout whose boards of one side receive in different banks (test case ``boards_in_separate_banks.lpf``).

Link cells
~~~~~~~~~~

``rtl/io/link_io.v`` holds one board's cells. The forwarded clock drives ECLKSYNCB, and CLKDIVF with ``DIV "2.0"`` makes ``link_clk`` at 96 MHz. Each lane passes a DELAYF and an IDDRX2F on the edge clock, so every ``link_clk`` cycle delivers 4 bits per lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``control_clk``, ``control_reset``
     - ``clk_dsp``
     - start-up sequencer and output registers
   * - ``restart``
     - ``clk_dsp``
     - held high, keeps the link cells in reset
   * - ``lane0_delay[6:0]``, ``lane1_delay[6:0]``
     - ``clk_dsp``
     - DELAYF taps, sampled when the sequencer loads them and held static while ``restart`` is high
   * - ``ready``
     - ``clk_dsp``
     - start-up sequence complete
   * - ``sample_clock``, ``ping_sync``
     - ``clk_dsp``
     - registered in the output cell of their pin
   * - ``link_clk``, ``link_reset``
     - ``link_clk``
     - geared link clock, and its reset, released two ``link_clk`` cycles after ``ready``
   * - ``lane0_data[3:0]``, ``lane1_data[3:0]``
     - ``link_clk``
     - deserialized bits, bit 0 the earliest

The bit order follows IDDRX2F, whose Q0 holds the earliest bit. In the simulation model a word appears at the ``link_clk`` rising edge 32.6 ns (3.1 ``link_clk`` cycles) after its bit 0 starts at the pin, and the latency is the same after every restart. The primitive's own latency is not modeled to the cycle, so no logic may depend on it. The comma search absorbs any fixed latency.

The sequencer runs on ``clk_dsp`` because the link clock is stopped while it works. After a ``clk_dsp`` reset or a restart it steps through:

#. ECLKSYNCB ``STOP`` asserted, and 8 cycles later CLKDIVF and both IDDRX2F held in reset with DELAYF ``LOADN`` low, which returns both delays to 0 taps.
#. After ``restart`` falls, ``LOADN`` high and one ``MOVE`` pulse per tap (2 cycles high, 2 low) with ``DIRECTION`` low, so each delay climbs to its register value.
#. Divider and deserializer reset released while the edge clock is still stopped.
#. 8 cycles later ``STOP`` released, so CLKDIVF and both IDDRX2F see their first edge together and agree on the word boundary.
#. 16 cycles later ``ready`` high.

A start-up with the largest delay takes about 560 ``clk_dsp`` cycles. The DELAYF step size belongs to the device and is not modeled, so simulation counts taps but adds no delay.

The sequencer's states are one-hot, and each lane keeps a flop that says a tap is left, so no sequencer register is more than three LUT levels from the flops before it. In run 06 the encoded sequencer of board C took six levels after the restart register and set ``clk_dsp`` on seed 1 (9.8 ns). ``rtl/io/ooc.sh`` times the sequencer out of context at 128 MHz with the pad cells removed, because they cannot be placed out of context. On seed 1 the one-hot sequencer reaches 286.3 MHz with three LUT levels on its worst path, against 221.2 MHz and four levels for the encoded one run through the same commands. The unit alone is small enough that routes stay short, so these figures show the depth of the logic and not its full-device timing. A random simulation of 400,000 clocks with restarts, resets and delay changes showed both sequencers driving the same cell controls and ``ready`` in every clock. It is not kept as a test.

Reference clocks and PLLs
-------------------------

The 24 MHz sample reference enters on W2, the LLC_GPLL0T_IN pin of bank 6, and nextpnr places PLL A at the lower-left PLL, fed from that pin through its dedicated path. The 25 MHz crystal enters on A2, the ULC_GPLL1T_IN pin of bank 0, and PLL B goes to the upper-left PLL. Both are 2.5 V LVCMOS inputs. The dividers were found with ``ecppll`` and checked against the PLL rules (PFD 3.125 to 400 MHz, VCO 400 to 800 MHz).

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV, CLKOS_DIV
     - VCO
     - CLKOP
     - CLKOS
   * - A
     - 24 MHz
     - 1
     - 4
     - 6
     - 576 MHz
     - ``clk_dsp`` 96 MHz
     - ``sdram_clk_shifted`` 96 MHz, 210 degrees
   * - B
     - 25 MHz
     - 1
     - 5
     - 5
     - 625 MHz
     - ``eth_tx_clk`` 125 MHz
     - ``eth_txc_clk`` 125 MHz, 90 degrees

Both PLLs feed back from CLKOP. An output phase is set in steps of one eighth of a VCO period, the coarse part in ``CLKOS_CPHASE`` and the rest in ``CLKOS_FPHASE``, counted from the CLKOP setting. For PLL A a step is 217 ps, or 7.5 degrees of 96 MHz, and the SDRAM clock phase is the parameter ``SDRAM_CLOCK_PHASE`` of ``mbes_clocks`` (210 degrees, 28 steps). The SDRAM interface timing budget in the SDRAM controller part of the specification sets this value, which centres both the command window at the SDRAM and the read window at the capture registers. For PLL B, 90 degrees of 125 MHz is 2 ns, or 10 steps of 200 ps.

In simulation ``mbes_clocks`` uses ``mbes_pll_model`` instead of the EHXPLLL cells. The model measures its reference period on every rising edge and runs its outputs at that period over the multiplier, with the shifted output delayed by the same number of eighth-VCO steps. A testbench therefore drives only the two reference clocks and can drift them. Lock rises on the ninth reference edge and is never lost.

Ethernet PHY
------------

RGMII sits in bank 0. RXC enters on A12 (PCLKT0_0) and drives the global clock ``eth_rx_clk`` directly. ``rtl/io/rgmii_io.v`` captures RX_CTL and RXD in IDDRX1F on RXC. The image never drives MDIO, so the board sets the PHY's modes with its strap pins: the receive clock delay off and the transmit delay off. RXD then changes with RXC at the PHY, and the insertion of RXC through the global network places the sampling edge in the bit (see the I/O timing notes). No delay is added to the data here. ``rx_data[3:0]`` and ``rx_dv`` come from the rising edge, ``rx_data[7:4]`` from the falling edge, and ``rx_er`` is the exclusive OR of the two RX_CTL samples. Both halves of a cycle appear together at the next rising edge.

On transmit, ODDRX1F cells on ``eth_tx_clk`` launch TXD and TX_CTL, with ``tx_data[3:0]`` and ``tx_en`` in the first half of the cycle and ``tx_data[7:4]`` and ``tx_en ^ tx_er`` in the second. TXC leaves through an ODDRX1F clocked by ``eth_txc_clk``, so its edges fall 2 ns into each half cycle, as the PHY expects with its transmit delay off. MDIO has the internal pull-up. The transmit pins use ``SLEWRATE=FAST`` at the default drive strength, because Trellis sets ``DRIVE`` only on 3.3 V pins.

SDRAM
-----

The 39 SDRAM pins take all of bank 1 except A24. ``sdram_clk`` leaves through an ODDRX1F (``rtl/io/ddr_clock_out.v``) on ``sdram_clk_shifted``, and every SDRAM pin is 3.3 V LVCMOS, 8 mA, fast slew. The data pins are bidirectional ports of the top level.

Control, status and flash
-------------------------

- ``reset_n`` has a pull-up and ``pps_in`` a pull-down, so an unconnected input reads inactive.
- ``programn_out`` is open drain. The board wires it to PROGRAMN, and driving it low starts a reconfiguration. It never drives high, so it cannot fight the board's pull-up.
- The four spares are 3.3 V bidirectional pins with pull-downs.
- The flash uses the configuration pins of bank 8 (CSN, MOSI/IO0, MISO/IO1, IO2, IO3), which the check enforces. The flash clock is the CCLK pin, driven from the fabric through USRMCLK, so it has no port.

Clock plan
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Constraint
   * - ``fe_x_clk`` (4)
     - front-end board, PCLKT pin
     - 192 MHz
     - ``FREQUENCY PORT`` in the LPF
   * - ``link_eclk[k]`` (4)
     - ECLKSYNCB
     - 192 MHz
     - derived by nextpnr
   * - ``link_clk[k]`` (4)
     - CLKDIVF divide by 2
     - 96 MHz
     - derived by nextpnr
   * - ``ref_clk_24m``
     - sample reference, W2
     - 24 MHz
     - ``FREQUENCY PORT``
   * - ``clk_dsp``
     - PLL A CLKOP
     - 96 MHz
     - derived
   * - ``sdram_clk_shifted``
     - PLL A CLKOS
     - 96 MHz, 210 degrees
     - derived
   * - ``eth_clk_25m``
     - crystal, A2
     - 25 MHz
     - ``FREQUENCY PORT``
   * - ``eth_tx_clk``
     - PLL B CLKOP
     - 125 MHz
     - derived
   * - ``eth_txc_clk``
     - PLL B CLKOS
     - 125 MHz, 90 degrees
     - derived
   * - ``eth_rx_clk``
     - RGMII RXC, A12
     - 125 MHz
     - ``FREQUENCY PORT`` on ``rgmii_rxc``

nextpnr carries a constraint through ECLKSYNCB, CLKDIVF (divide by 2 and 3.5) and EHXPLLL by itself, so the LPF names ports only and never a synthesized net. The pack test shows the derived 96 MHz on all four ``link_clk`` nets.

Pin table
---------

.. include:: interface_pins_table.rst

``phy_reset_n`` is low from configuration until the ``clk_dsp`` reset has been released for 2^20 ``clk_dsp`` clocks in all since configuration (10.92 ms when no later reset comes first), and high from then until the device is configured again. The PHY's minimum reset width is taken as 10 ms (assumed), so a reference and PLL A that run at configuration give the PHY at least 10.92 ms. Neither a later ``clk_dsp`` reset nor a PLL B lock loss drives the pin, so the PHY keeps its link and its straps, and a PLL B loss costs only what the reset table gives for ``eth_tx_clk``. Before the image runs the pin is not driven, so the board needs a pull-down on it to hold the PHY in reset through configuration.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/pinout/run_check_tests.py``
     - the real LPF passes, all 15 bad inputs fail with their own message, the pin table above matches the LPF
   * - ``tests/pinout/run_io_pnr.sh``
     - every port on its cell, placed and routed on the device with the full LPF and no unconstrained I/O, bitstream packed, four edge clocks and four dividers as in the table above
   * - ``tests/pinout/run_io_cells_sim.sh``
     - 16 checks of the simulation paths pass in Icarus and in Verilator

Some things are not covered:

- nextpnr does not time the input and output cells, so the receive windows of the links and of RGMII are checked only by the hand budgets of the I/O timing notes, which rest on assumed insertion delays.
- The IDDRX2F and ODDRX1F latencies in simulation are those of our own models. The bit order matches the primitive. The cycle count may not.
- Nothing here ran on a board.
