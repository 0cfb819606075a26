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

Runs 17 to 19 together show that HeAP's legaliser, as used here (10,000 attempts per cell), fails both in a box of about 60 % held flip-flops and where a box shares its tiles with a denser one. Two placement-only trials of seed 1 followed (`nextpnr-ecp5 ... --placer heap --pre-place <floorplan> --no-route` on the same netlist). With this run's layout and `--placer-heap-cell-placement-timeout 100000` the log still reported 10,000 attempts per cell and the same cell of board B failed, so the option did not take effect. With run 18's layout and the host box kept off the outer strips (X 36 to 91), HeAP was still in its first main iteration after about 15 minutes, past the point where the runs had failed, when this record was written. Its outcome is not known.

The flow went back to run 13's placement (static placer, hard-block floorplan) in `f329908`, so that `make pnr` is again the flow that routed in run 13 (not run again at that commit), and the layout stays in `doc/floorplan.rst`.
