SDRAM controller
================

The ping store reaches the 256 Mbit x16 SDR SDRAM (4 banks, 8,192 rows, 512 columns) through ``sdram_controller`` in ``rtl/pingstore/`` and the pad cells ``sdram_io`` in ``rtl/io/``. Both run on ``clk_dsp`` at 96 MHz. The SDRAM clock pin is driven by an ODDRX1F from ``sdram_clk_shifted``, which PLL A places 210 degrees after ``clk_dsp``.

The controller takes one command at a time: a row, a start column and a length of 1 to 512 words inside that row. It opens the row, moves the words in one full-page burst, stops the burst and closes the row. Commands complete in the order they were accepted. The row of the next command is opened while the current burst runs, so back-to-back bursts in different banks leave no gap on the data bus. Refresh is scheduled inside the controller and goes ahead of any new command once it is due.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``init_done``
     - out
     - the power-up sequence and the mode register load are done. ``cmd_ready`` stays low until then
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - a command is accepted in a clock with both high. ``cmd_ready`` is high while the command slot is empty. The slot empties when the row of its command is opened, which is 8 words before the running burst ends at the latest, so one command can wait while a burst runs
   * - ``cmd_write``, ``cmd_bank[1:0]``, ``cmd_row[12:0]``, ``cmd_column[8:0]``, ``cmd_length[9:0]``
     - in
     - the command. The length is 1 to 512 words and must stay inside the row
   * - ``write_next``
     - out
     - one pulse per write word, in order. The word must be on ``write_data[15:0]`` exactly 2 clocks later
   * - ``read_valid``, ``read_data[15:0]``
     - out
     - one pulse per read word, in order
   * - ``cmd_done``
     - out
     - one pulse per command, in command order. A write is done when its last word has been driven to the pads, a read when its last word is on ``read_data``
   * - ``refresh_count[31:0]``
     - out
     - AUTO REFRESH commands issued, the eight of the power-up sequence included
   * - ``refresh_gap_max[15:0]``
     - out
     - longest number of clocks between two AUTO REFRESH commands since reset
   * - ``write_wait_max[15:0]``
     - out
     - longest number of clocks from ``cmd_valid`` of a write to its acceptance
   * - ``pad_*``
     - out, in
     - the pad side to ``sdram_io``, one clock before the pins

The counters saturate at their largest value except ``refresh_count``, which wraps.

Part and mode register
----------------------

No part number is fixed for the board. We take the figures of a common 256 Mbit x16 part in its 133 MHz speed grade, which runs CAS latency 2 at clock periods down to 10 ns. Every figure in this table is an assumed figure of that part, not one read from the data sheet of a chosen device. The controller takes each one as a parameter in ns and rounds it up to whole clocks of ``CLOCK_PS`` (10,417 ps), so a testbench can shorten any of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Parameter
     - Assumed value
     - Clocks at 96 MHz
   * - tRCD, ACTIVE to READ or WRITE
     - ``TRCD_NS``
     - 20 ns
     - 2
   * - tRP, PRECHARGE to ACTIVE
     - ``TRP_NS``
     - 20 ns
     - 2
   * - tRAS, ACTIVE to PRECHARGE
     - ``TRAS_NS``
     - 44 ns
     - 5
   * - tRC, ACTIVE to ACTIVE in one bank
     - ``TRC_NS``
     - 66 ns
     - 7
   * - tRRD, ACTIVE to ACTIVE in another bank
     - ``TRRD_NS``
     - 15 ns
     - 2
   * - tWR, last write word to PRECHARGE
     - ``TWR_NS``
     - 15 ns
     - 2
   * - tRFC, AUTO REFRESH to any command
     - ``TRFC_NS``
     - 66 ns
     - 7
   * - tMRD, LOAD MODE REGISTER to any command
     - ``TMRD_CLOCKS``
     - 2 clocks
     - 2
   * - CAS latency
     - ``CAS_LATENCY``
     - 2, at a clock period of 10 ns or more
     - 2
   * - average refresh interval, 64 ms over 8,192 rows
     - ``REFRESH_NS``
     - 7,812 ns
     - 749, rounded down
   * - power-up wait with CKE high
     - ``POWER_UP_NS``
     - 100 us
     - 9,600
   * - AUTO REFRESH commands before the mode register load
     - ``INIT_REFRESHES``
     - 8
     - 
   * - tAC, access time at CAS latency 2
     - 
     - 6.0 ns
     - 
   * - tOH, data out hold
     - 
     - 3.0 ns
     - 
   * - tIS and tDS, command and data setup
     - 
     - 1.5 ns
     - 
   * - tIH and tDH, command and data hold
     - 
     - 0.8 ns
     - 
   * - tLZ and tHZ, data out on and off at CAS latency 2
     - 
     - 1.0 ns and 6.0 ns
     - 

The assumed part needs two AUTO REFRESH commands at power-up. We issue eight, which is what other common parts ask for. The six extra cost 42 clocks once.

The mode register is loaded with 0x027:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - A2 to A0
     - burst length
     - full page
   * - A3
     - burst type
     - sequential
   * - A6 to A4
     - CAS latency
     - 2
   * - A9
     - write burst mode
     - as programmed
   * - BA, A12 to A10, A8, A7
     - reserved
     - 0

Full-page bursts let one READ or WRITE carry any length from 1 to 512 words. A burst is ended by the next READ or WRITE, which goes to another bank in the row layout of the ping store, or by BURST TERMINATE when no command is ready. Auto precharge is never used, because it cannot end a full-page burst.

We chose CAS latency 2 because every read then costs one clock less, and so does the turnaround from a read to a write. CAS latency 3 would widen the read window by 0.6 ns (tAC of 5.4 ns, also assumed), but the latency 2 window already leaves 2.2 ns of margin on both sides (see the timing budget below).

Power-up
--------

After reset the pad registers hold CKE low, CS_N high, DQM high and the data pins released.

1. CKE stays low for 16 clocks while the SDRAM clock starts, then rises.
2. NOP commands for ``POWER_UP_NS`` plus one clock.
3. PRECHARGE ALL, then tRP.
4. Eight AUTO REFRESH commands, each followed by tRFC.
5. LOAD MODE REGISTER with 0x027, then tMRD.
6. ``init_done`` rises. DQM goes low and stays low, because no byte is ever masked.

In the ``power_up`` case of the ``sdram_unit`` check ``init_done`` rises at clock 9,696 of the run, 101 us after reset.

Command schedule
----------------

The controller holds three commands at most:

- the command slot, which holds the accepted command until its row is opened
- the opened command, whose bank has had its ACTIVE and which waits for tRCD and for the running burst to end
- the running burst, which counts its data clocks

Every clock carries one SDRAM command, chosen in this order:

1. READ or WRITE of the opened command, either in the clock after the running burst's last word (which also ends that burst) or on an idle bus. A WRITE waits 5 clocks after a read burst has been stopped.
2. BURST TERMINATE in the clock after the last word, when no READ or WRITE can go there.
3. PRECHARGE of a bank whose burst is done, once tRAS and tWR allow it.
4. ACTIVE for the command slot, when its bank is closed, tRP, tRC and tRRD are met, no refresh is owed, and the running burst has at most 8 words left (``ACTIVATE_LEAD``, tRCD plus 6).
5. AUTO REFRESH, when one is owed, every bank is closed and tRP has passed.
6. NOP.

A WRITE must leave the bus free of read data, so it waits ``CAS_LATENCY + 3`` clocks after the stop of a read burst. ``CAS_LATENCY + 2`` would be enough for the bus (see the timing budget). The extra clock keeps ``cmd_done`` in command order, because a read's last word reaches ``read_data`` 9 clocks after its data slot is chosen and a write is done 4 clocks after its own.

The table shows a live row write followed by resend reads in the ping store's layout, with no refresh due. Clock 0 is the WRITE.

.. list-table::
   :header-rows: 1

   * - Clock
     - Command
     - Data bus
   * - -2
     - ACTIVE bank 0, row of range sample ``r``
     - 
   * - 0
     - WRITE bank 0, column 0
     - write words 0 to 511 on clocks 0 to 511
   * - 504
     - ACTIVE bank 1
     - 
   * - 512
     - READ bank 1, column 128 (it ends the write)
     - read words on clocks 514 to 641
   * - 513
     - PRECHARGE bank 0
     - 
   * - 632
     - ACTIVE bank 2
     - 
   * - 640
     - READ bank 2, column 128
     - read words on clocks 642 to 769
   * - 641
     - PRECHARGE bank 1
     - 
   * - 760
     - ACTIVE bank 3, for the next row write
     - 
   * - 768
     - BURST TERMINATE
     - 
   * - 769
     - PRECHARGE bank 2
     - 
   * - 773
     - WRITE bank 3, column 0
     - write words from clock 773

The clocks are those of the SDRAM command bus. The bus is idle for 5 clocks at each turn from reads to a write and for none at the other turns.

Pipeline
~~~~~~~~

The command chosen in a clock passes an issue register, two delay registers and the controller's pad register, and the I/O cell register of ``sdram_io`` then drives it onto the pin. The two delay registers exist so that a WRITE meets the word that ``write_next`` asked for 2 clocks earlier.

.. list-table::
   :header-rows: 1

   * - Event
     - Clock
   * - a word's data slot is chosen
     - 0
   * - ``write_next`` for that word
     - 1
   * - the word on ``write_data``
     - 3
   * - the command and the word on ``pad_*``
     - 4
   * - the command and the word on the pins, from the I/O cell registers
     - 5
   * - a read word captured in the I/O cell register, at the clock edge that starts the clock
     - 8 (5 + CAS latency + 1)
   * - the read word on ``read_data`` with ``read_valid``
     - 9

The capture edge is parameter ``CAPTURE_CLOCKS`` (default ``CAS_LATENCY + 1``), counted in ``clk_dsp`` edges from the one that puts the READ on the pins. It follows from the SDRAM clock phase and is derived in the timing budget.

In simulation the SDRAM model drives each read word with no output delay, right after the SDRAM clock edge before the one for which it is valid. The simulation branch of ``sdram_io`` therefore takes the word at the ``clk_dsp`` edge inside that span and holds it one more clock. This gives the same cycle on ``pad_dq_in`` as the hardware capture register, for any phase strictly between 0 and 360 degrees.

Refresh
-------

Refresh falls due on a fixed grid of 749 clocks (``REFRESH_NS`` over ``CLOCK_PS``, rounded down) and is counted as owed until it is issued. Because the grid does not move when a refresh is late, a late refresh never delays the next one. While a refresh is owed no row is opened, so only work that was already committed can hold it back:

- up to 8 words of the running burst, because the next row is opened only that close to its end
- 5 clocks of read-to-write turnaround
- the opened command's burst, at most 512 words
- the stop, the PRECHARGE after tWR and tRP

This bounds the delay of a refresh at about 530 clocks (8 + 5 + 512 + 3, with a clock or two for a PRECHARGE of another bank in the way). The SDRAM refreshes its rows in counter order, so every row is refreshed once per 8,192 AUTO REFRESH commands. The longest time between two refreshes of one row is then

    8,192 x 749 + 530 = 6,136,338 clocks = 63.92 ms

against 64 ms (6,144,000 clocks). The longest gap between two AUTO REFRESH commands is 749 + 530 = 1,279 clocks (13.3 us). The owed count saturates at 7.

A refresh costs the data bus about 14 clocks when it lands between bursts (BURST TERMINATE, PRECHARGE, tRP, AUTO REFRESH, tRFC, ACTIVE and tRCD), which is 4.27 refreshes and about 60 clocks per output period of 3,200 clocks.

Bandwidth
---------

The requirement is 492 Mb/s (245.8 Mb/s of live writes and as much of resend reads) of the 1.07 Gb/s usable. In one output period of 3,200 clocks the ping store writes one row of 512 words and reads four quarter rows of 128 words at the live rate. With the bursts back to back the bus is busy for

    512 + 4 x 128 + 60 (refresh) + 5 (one turn to a write) = 1,089 clocks

which is 34 % of the output period. The raw rate is 96 MHz x 16 bits = 1.536 Gb/s. With full-page bursts, bank overlap and the refresh share above, the controller moves data on 97 % of the clocks when its command queue never runs dry (the ``saturate`` case below, 1,495.7 Mb/s). The specification's 1.07 Gb/s is therefore a safe floor, and we keep it as the stated capacity.

The ``sdram_unit`` check (``tests/unit/sdram/run.sh``) measures the controller against the SDRAM model:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Case
   * - write rate at the live load (one 512-word row per 3,200 clocks)
     - 245.7 Mb/s
     - ``live_load``, 13,001,600 clocks
   * - resend read rate at the live load (four 128-word reads per 3,200 clocks)
     - 245.5 Mb/s
     - ``live_load``
   * - writes and reads together with the command queue never empty
     - 1,495.7 Mb/s (749.4 written, 746.3 read)
     - ``saturate``
   * - longest time between two refreshes of one row
     - 63.92 ms (6,136,334 clocks), all 8,192 rows refreshed twice
     - ``live_load``
   * - longest gap between two AUTO REFRESH commands
     - 1,276 clocks
     - ``live_load``
   * - ``write_wait_max`` at the live load
     - 132 clocks
     - ``live_load``
   * - ``write_wait_max`` with the queue never empty
     - 529 clocks
     - ``saturate``
   * - longest wait of a live row write from the start of its output period to its acceptance, reads offered at random points of the period
     - 152 clocks
     - ``live_load``
   * - read words compared with what was written
     - 2,078,208, no difference
     - ``live_load``
   * - a write offered in the first clock after a reset in mid-burst
     - accepted once ``init_done`` rises again, 9,677 clocks after the release, which is the power-up sequence. ``write_wait_max`` then reads 9,676
     - ``reset_mid_traffic``
   * - longest gap between two AUTO REFRESH commands across that reset
     - 10,298 clocks (107 us), seen by the SDRAM model
     - ``reset_mid_traffic``

These figures come from ``sdram_unit`` run on the merge of the controller with its testbench. The merge with the ping store and the SDRAM clock at 210 degrees gives the same figures.

Pad cells
---------

``sdram_io`` drives every SDRAM pin from a register in its I/O cell. The output, output enable and input capture registers are instantiated as OFS1P3BX, OFS1P3DX and IFS1P3DX, because nextpnr packs a flip-flop into an I/O cell only when it carries the mark that these cells give it. A plain flip-flop before a pin stays in the fabric. Each data pin has its own output enable register. The three registers of a data pin take the same clock and reset, which the I/O cell has once for all three.

.. list-table::
   :header-rows: 1

   * - Pins
     - Register
     - Value in reset
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm[1:0]``
     - OFS1P3BX, clk_dsp
     - 1
   * - ``sdram_cke``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``
     - OFS1P3DX, clk_dsp
     - 0
   * - ``sdram_dq[15:0]`` out
     - OFS1P3DX, clk_dsp
     - 0
   * - ``sdram_dq[15:0]`` enable
     - OFS1P3BX, clk_dsp, one per pin
     - released
   * - ``sdram_dq[15:0]`` in
     - IFS1P3DX, clk_dsp
     - 0
   * - ``sdram_clk``
     - ODDRX1F, ``sdram_clk_shifted``
     - low

``rtl/pingstore/ooc.sh`` places the controller and ``sdram_io`` with a row writer and reader on the committed pins (``tests/pinout/sdram_pins_top.v``) and reads the bitstream configuration. All 39 pins use their I/O logic cell: the 38 output registers, the 16 output enable registers and the 16 capture registers are packed into the I/O cells, and the clock pin takes the ODDRX1F. In the image, ``make pack`` shows the same 39 I/O logic cells for ``sdram_pads``.

Interface timing budget
-----------------------

nextpnr does not time the I/O cells, so we derived their delays by hand from the Trellis timing database of speed grade 7 (``cells.json``). ``tools/sdram_budget.py`` does the arithmetic from that file, the assumed figures of the part and the board, ``SDRAM_CLOCK_PHASE`` and ``CAS_LATENCY``, and fails when a margin is negative. It runs in CI as ``sdram_budget``, together with a phase of 120 degrees that must fail on read hold and a reference 1,500 ppm slow that must fail on the refresh interval. Every time below is counted from the ``clk_dsp`` edge that loads the I/O registers. The clock network insertion delay is the same for ``clk_dsp`` and ``sdram_clk_shifted`` and cancels, apart from the skew below.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Min (ns)
     - Max (ns)
     - Source
   * - output register, clock to I/O cell output (OREG)
     - 1.109
     - 1.109
     - Trellis
   * - output enable register (TSREG)
     - 0.898
     - 0.898
     - Trellis
   * - ODDRX1F, clock to output
     - 0.861
     - 0.865
     - Trellis
   * - LVCMOS33 output buffer
     - 1.903
     - 2.433
     - Trellis
   * - LVCMOS33 output enable to pin
     - 2.158
     - 2.783
     - Trellis
   * - LVCMOS33 input buffer
     - 0.956
     - 1.055
     - Trellis
   * - input register setup and hold (IREG)
     - 0.378 setup
     - 0.285 hold
     - Trellis
   * - board flight time, each net, one way
     - 0.2
     - 0.6
     - assumed
   * - skew of ``sdram_clk_shifted`` against ``clk_dsp`` at the I/O cells, PLL phase error included
     - -0.3
     - 0.3
     - assumed
   * - SDRAM tIS, tIH, tDS, tDH, tAC, tOH, tLZ, tHZ
     - 
     - 
     - assumed, part table above

The Trellis database has one output buffer figure per I/O type, whatever the drive strength and slew rate, and we do not know the load it assumes.

Command, address and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM clock reaches the part at 210/360 x 10.417 ns plus the ODDRX1F, the output buffer, the flight time and the skew, which is 8.740 to 10.274 ns. A command leaves its register at 0 and reaches the part at 3.212 to 4.142 ns, so the part samples it half way through its cycle. The first write word also waits for its output enable, which is slower by 0.139 ns.

Read capture
~~~~~~~~~~~~

A READ is sampled by the part at the SDRAM clock edge above. At CAS latency 2 its first word is valid at the part from tAC after the next SDRAM edge until tOH after the one after that. With the flight time back and the input buffer, the word is valid at the capture register from 28.346 to 33.730 ns. The third ``clk_dsp`` edge after the launch, at 31.250 ns, captures it, so ``CAPTURE_CLOCKS`` is 3.

Margins
~~~~~~~

``tools/sdram_budget.py`` at 210 degrees:

.. list-table::
   :header-rows: 1

   * - Path
     - Margin (ns)
   * - command and address setup
     - 3.098
   * - command and address hold
     - 2.554
   * - write data setup, output enable included
     - 2.959
   * - write data hold
     - 2.554
   * - read setup at the capture edge
     - 2.526
   * - read hold at the capture edge
     - 2.195
   * - bus turnaround, read to write (WRITE 5 clocks after the stop, against tHZ)
     - 17.432
   * - bus turnaround, write to read (READ in the clock after the last write word, against tLZ)
     - 15.876

With ``--sweep`` the script gives the smallest margin at every step of 7.5 degrees. It is positive from 135 to 292.5 degrees and largest at 217.5 degrees (2.309 ns). At the earlier 180 degrees it was 1.327 ns, set by read hold, because the read window then sits late against the capture edge. ``SDRAM_CLOCK_PHASE`` is a whole number of degrees, so we set it to 210 degrees (28 steps of 217 ps), which gives 2.195 ns.

The SDRAM unit testbench and the top-level testbench both drive ``sdram_clk_shifted`` 210 degrees after ``clk_dsp``. Because the model is cycle-based and the simulation capture gives the same cycle for any phase, the phase changes only the order of events in simulation. All 39 top-level cases pass at 210 degrees (``tests/top/run_all.sh`` at commit ``839bb3c``). In that run ``resend_reset_dsp`` hit its 900 s wall-clock limit on a heavily loaded machine, and it passed when run again with a longer limit. Side by side on the same machine that case took 972 s at 210 degrees against 898 s at 180 for the same 6,068,617 cycles, because the SDRAM clock edges no longer fall on ``clk_dsp`` edges and the model is evaluated twice as often.

Refresh at the reference tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_dsp`` follows the 24 MHz sample reference, so a slow reference stretches the refresh grid. ``tools/sdram_budget.py`` takes the bound of 6,136,338 clocks from the refresh section, with the grid from ``REFRESH_NS`` and ``CLOCK_PS``, and compares it with 64 ms at a reference tolerance of 50 ppm (assumed).

.. list-table::
   :header-rows: 1

   * - Reference
     - Longest row refresh interval
     - Margin against 64 ms
   * - exact
     - 63.920 ms
     - 0.080 ms
   * - 50 ppm slow (assumed tolerance)
     - 63.923 ms
     - 0.077 ms
   * - 1,500 ppm slow (``--ppm 1500``, must fail)
     - 64.016 ms
     - -0.016 ms

The margin runs out with the reference 1,248 ppm slow.

Timing closure
--------------

``rtl/pingstore/ooc.sh`` runs the controller with ``sdram_io`` out of context at 128 MHz. nextpnr places an I/O cell register or an ODDRX1F only beside a real pin, so out of context the pad registers become fabric flip-flops and the clock forwarder is left out. The same script places the controller on the committed pins at 96 MHz, which times the fabric paths into the I/O cell registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - ``clk_dsp``
     - Cells
   * - out of context, 128 MHz target
     - 1
     - 140.43 MHz
     - 691 TRELLIS_COMB, 505 TRELLIS_FF, no EBR
   * - out of context, 128 MHz target
     - 2
     - 137.46 MHz
     - 
   * - out of context, 128 MHz target
     - 3
     - 135.91 MHz
     - 
   * - on the committed pins, 96 MHz target
     - 1
     - 133.49 MHz
     - 

The first run missed 128 MHz at 125.87 MHz. The ACTIVE decision compared the burst's remaining word count with ``ACTIVATE_LEAD`` through a carry chain. That comparison now sets a register one clock ahead (``burst_near_end``). The refresh counters take their enable from a register of the issued command, for the same reason.

Inside ``host_path`` the ACTIVE decision later reached the synchronous reset of ``issue_address`` through the command mux and limited that unit on two seeds. ACTIVE and REFRESH now take the command slot without ``start_transfer``, which they exclude through ``active_valid``, and the address is chosen without the command decision, as the host part describes under its out-of-context results. The table above was not run again after that change.

Reset
-----

A ``clk_dsp`` reset resets the controller and the pad registers together. The pad registers drop CKE and raise DQM at once, in the middle of a burst if one is running, and the controller then repeats the whole power-up sequence. DQM stays high until the mode register is loaded, so a write burst that the reset cut short writes nothing more. The SDRAM content is not kept across the reset, because the ping store empties both slots at the same reset. No AUTO REFRESH is issued during the power-up wait, so across a reset a row can go up to about 64.03 ms between refreshes. The ``reset_mid_traffic`` case above shows the gap of 107 us.

What is not checked
-------------------

- The board's flight times and the clock skew are assumed. The budget must be run again with the board's own figures.
- nextpnr reports no hold analysis, and it does not time the I/O cells or the ODDRX1F.
- The simulation capture matches the hardware only as long as the budget places the capture edge at ``CAPTURE_CLOCKS``. A phase outside 135 to 292.5 degrees would need another ``CAPTURE_CLOCKS``, which no simulation would notice.
- DQM is never used to mask a byte, and CKE never falls after the power-up sequence, so power-down and self refresh are not supported.
- The timers hold 63 clocks, so a part parameter longer than 656 ns would be cut short.
- Only CAS latency 2 is simulated. The controller derives the mode register, the capture edge and the read-to-write wait from ``CAS_LATENCY``, but no case runs latency 3.
