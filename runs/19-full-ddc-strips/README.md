# Run 19: outer DDC boxes on the full strips (failed in placement)

Commit `aa27fa4`, from a clean clone: `make BUILD=.../run18 pnr-seeds`, with the synthesized netlist taken over from run 17's build folder (same sources). The one change from run 18 is that the outer DDC boxes take the full sector strips again (X 6 to 35 and 92 to 121) and so overlap the link boxes.

| Seed | Result | nextpnr status |
|---|---|---|
| 1 (committed) | stopped in HeAP's main placer, no legal site for a flip-flop of board B's link | 125 |
| 2 | the same | 125 |
| 3 | the same | 125 |
| 4 | the same | 125 |

```
seed 1  ERROR: Unable to find legal placement for cell 'links.link[1].monitor.status_sync.meta_TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts
seed 4  ERROR: Unable to find legal placement for cell 'links.link[1].receiver.pending_address0_TRELLIS_FF_Q_4' of type 'TRELLIS_FF' after 10001 attempts
```

No clock figure, bitstream or placement picture exists. Sector 3's DDC placed this time, but board B's link did not, although its box holds only 31 % of its flip-flop sites: the DDC of sector 0 shares the box's columns 6 to 15 and filled them first. A placement-only trial before run 17 had failed in the same way on board A's link when the boxes overlapped.

Runs 17 to 19 together show that HeAP's legaliser, as used here (10,000 attempts per cell), fails both in a box of about 60 % held flip-flops and where a box shares its tiles with a denser one. The layout that passed the host band and the middle sectors (run 18) differs from one that passes everywhere in the outer DDC and link boxes only. Placement-only trials of seed 1 were started with more attempts per cell (`--placer-heap-cell-placement-timeout`) on the layouts of runs 18 and 19, and with the host box kept off the outer strips; their outcome is in the README's known issue 2.
