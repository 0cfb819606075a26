=========
Floorplan
=========

The flow places the image with the floorplan of run 13: each sector's multipliers and block RAMs are held in a strip of columns (X 6 to 35, 34 to 64, 63 to 93 and 92 to 121, Y 2 to 93), and everything else is placed freely by the static placer. This document describes the layout that is to replace it, in which every unit has a region. That layout was written as ``flow/floorplan.py`` at commit ``aa27fa4`` and placed with HeAP in runs 17 to 19, and no seed of those runs got through placement, so it is not in the flow yet.

The boxes follow the pins and the traffic between units. The front-end links sit at the left and right edges beside their banks, the host band lies along the top under the RGMII and SDRAM pins, and the four sectors take a strip of columns each below it. Steering and ping timing feed all four beamformers, so they sit at the centre.

Coordinates are nextpnr tile coordinates of the LFE5U-85F. Logic tiles span X 2 to 124 and Y 2 to 93, with Y 2 at the top edge (banks 0 and 1) and X 2 at the left edge (banks 6 and 7). Multiplier rows lie at Y 10, 34 and 58, block RAM rows at Y 22, 46, 70 and 82. Each logic tile holds 8 LUT4 and 8 flip-flops. Boxes are inclusive.

Regions
=======

.. list-table::
   :header-rows: 1

   * - Region
     - Box (X, Y)
     - Contents
     - Reason
   * - ``link0``, ``link1``
     - 2 to 15, 20 to 44; 2 to 15, 36 to 62
     - link path and pad logic of boards A and B
     - The receive pins are in bank 7 at Y 38 to 44, and the sample clock and sync outputs lie between Y 20 and 56. Each box holds a block RAM row for the decode table and the alignment buffer.
   * - ``link2``, ``link3``
     - 111 to 124, 20 to 44; 111 to 124, 36 to 62
     - link path and pad logic of boards C and D
     - The same on the right side, in bank 2.
   * - ``ddc0`` to ``ddc3``
     - X 6 to 35, 34 to 64, 63 to 93, 92 to 121, Y 31 to 93
     - each sector's DDC, logic, multipliers and block RAMs
     - The DDC feeds only its own beamformer, which shares the strip. All four start below the host band. The outer two overlap the link boxes, because stopped short of them (run 18, 62 % of their flip-flop sites held) they could not be legalised.
   * - ``sector0`` to ``sector3``
     - X 6 to 35, 34 to 64, 63 to 93, 92 to 121, Y 2 to 93
     - each beamformer's multipliers and block RAMs
     - A strip of columns holds a quarter of every DSP and EBR row. Neighbouring strips overlap by two columns.
   * - ``mac``
     - 34 to 70, 2 to 27
     - Ethernet unit (MAC, UDP, crossing FIFOs)
     - It sits under the RGMII pins of bank 0 (X 49 to 65).
   * - ``store``
     - 72 to 124, 2 to 24
     - ping store, resend engine and SDRAM controller
     - It sits under the SDRAM pins of bank 1 (X 69 to 121), with one block RAM row for the row buffers.
   * - ``host``
     - 20 to 105, 10 to 42
     - packetizer, control engine, register file, PPS timer
     - It lies between the MAC and the store, which it feeds, and reaches into the middle sector strips, which its register file also serves. It ended at Y 30 in run 17, where HeAP could not place the packetizer on three seeds.
   * - ``health``
     - 2 to 33, 2 to 18
     - health and flash unit
     - It sits beside the register file, whose port it answers, and above the left links.
   * - ``steering``
     - 48 to 80, 31 to 58
     - steering and ping timing
     - It is equally far from the four beamformers.

The beamformer logic, the aligner, the requantizer and the reset synchronizers are not held. They sit between the registers that they join.

The link and DDC regions are fixed. The near-field upgrade grows the steering and beamformer units by up to a tenth and must close again with the link and DDC placement unchanged, so a later image keeps these eight boxes as they are and may change only the others.

How cells are held
==================

nextpnr places some cells as clusters: a carry chain, a LUT with the flip-flop on its output, and a LUT RAM with its write port. A cluster whose members sit in different regions, or only partly in any, cannot be legalised, and both the static placer's strict legaliser and the HeAP placer then search without end. This is the likely reason why the earlier attempts to hold whole sectors stalled. The script therefore joins cells along carry, LUT-to-flip-flop and LUT RAM links and gives every cell of a group the region that most of its named cells have.

Only flip-flops, LUT RAM, block RAM and multipliers are counted when a group's region is chosen. Yosys names a LUT after a net near it, and at a unit boundary that is often the other unit's net. With LUTs held by their names, one path crossed the die several times and ``clk_dsp`` reached only 39.2 MHz after placement on seed 1. A LUT that is not in a cluster with a held flip-flop is left free.

The script stops with an error when a region holds no cell, so a renamed unit cannot drop out of the floorplan unnoticed.

The layout is placed with HeAP (``--placer heap``). The static placer ignores regions while it spreads cells and meets them only in its strict legaliser, which then rips cells up across the die. In trials of seed 1 it legalised the name-held floorplan of run 16 but not the register-held one (still legalising after 13 minutes, then stopped), whereas HeAP keeps held cells inside their boxes from the start.

The ``host`` box is loose on purpose and overlaps the MAC and store boxes, so that the register file can spread toward the units it reaches. The outer DDC boxes overlap the link boxes. Both overlaps are where HeAP failed (below).

Fill
====

The table counts the flip-flops held in each box, by the names of the synthesized netlist of commit ``2599913``, against 8 per logic tile of the box. Flip-flops rather than LUTs set the size, because every unit has more of them (49,421 against 41,084 LUT4 in all). Boxes that overlap share their tiles, and free cells (the beamformers, the aligner, the requantizer) also take tiles in them, so the figures are lower bounds.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles
     - Flip-flops held
     - Fill
   * - ``ddc0`` to ``ddc3``
     - 1,740 to 1,798
     - 5,439 to 5,440
     - 37.8 to 39.1 %
   * - ``link0`` to ``link3``
     - 322 to 350
     - 791 to 861
     - 28.2 to 31.2 %
   * - ``mac``
     - 888
     - 3,298
     - 46.4 %
   * - ``store``
     - 1,113
     - 3,265
     - 36.7 %
   * - ``host``
     - 2,580
     - 6,300
     - 30.5 %
   * - ``health``
     - 512
     - 663
     - 16.2 %
   * - ``steering``
     - 825
     - 1,832
     - 27.8 %

Each sector strip below the host band also takes its beamformer, about 1,900 flip-flops, which brings an outer strip to about 53 %. The link boxes share the outer strips' first columns. The near-field upgrade adds at most a tenth to the steering unit and the beamformers. Steering has room for that in its own box, and the beamformers are free to use the rest of their strips.

State and open points
=====================

Each run stopped in the first iteration of HeAP's main placer with ``Unable to find legal placement ... after 10001 attempts``, each time in a different box:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Box that failed
     - Flip-flop sites held there
   * - 16
     - every unit held, host box to Y 30
     - ``host`` (packetizer), seeds 2 to 4; seed 1 stopped at the one-hour limit
     - 57 % of the host band shared by host, MAC and store
   * - 17
     - host box to Y 42
     - ``ddc3``, every seed
     - 62 %
   * - 18
     - outer DDC boxes on the full strips
     - ``link1``, every seed
     - 31 %, but shared with ``ddc0``

HeAP's legaliser therefore fails both where a box holds about 60 % of its flip-flop sites and where a box shares tiles with a denser one. A tile takes flip-flops of one clock and one reset net only, so the usable share is below the nominal one. The open choices are boxes that neither overlap nor exceed about 40 %, which the die allows only if the host band grows into the sector strips, or more legaliser attempts per cell. ``--placer-heap-cell-placement-timeout 100000`` did not change the 10,000 attempts reported in the log of nextpnr 0.11.1, so that option was not usable.

Placement of the release
========================

No routed run with the layout above exists. The release run (run 21) placed the image with the hard-block floorplan, and its committed seed 2 looks as below. The black lines are the sector strips, and the strip under the die gives the unit colours in the order of the key in the run record. The links keep to the left and right edges and each sector's DDC and beamformer to its strip, as the layout intends, while the host path, the ping store and the MAC spread along the top and into the middle strips.

.. image:: ../runs/21-release-run/placement.png

``tools/placement_png.py --floorplan flow/floorplan.py`` draws the regions of whatever floorplan the flow holds over the placed cells of a run.
