# Run 18: larger host box (failed in placement)

Commit `24e5e83`, from a clean clone: `make BUILD=.../run17 pnr-seeds`. The synthesized netlist was taken over from run 17's build folder, which make accepted because the sources are the same. The one change from run 17 is the `host` box, which now reaches down to Y 42.

| Seed | Result | nextpnr status |
|---|---|---|
| 1 (committed) | stopped in HeAP's main placer, no legal site for a DDC flip-flop of sector 3 | 125 |
| 2 | the same | 125 |
| 3 | the same | 125 |
| 4 | the same | 125 |

```
seed 1  ERROR: Unable to find legal placement for cell 'sectors[3].ddc.fir.product[2].h_high_TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts
seed 4  ERROR: Unable to find legal placement for cell 'sectors[3].ddc.fir.held_lane0_TRELLIS_FF_Q_21' of type 'TRELLIS_FF' after 10001 attempts
```

No clock figure, bitstream or placement picture exists. No seed now fails in the host band, so the larger host box removed run 17's failure. Every seed failed instead on sector 3's DDC, whose box (X 92 to 110) had been narrowed to stay clear of the right link boxes. It holds 5,440 flip-flops in 1,102 tiles, 62 % of its sites, against 38 % for the two middle DDC boxes, which passed. Sector 0's box (X 16 to 35, 59 %) is the same case and may simply not have been reached first.

The fix went into run 19 (`aa27fa4`): the outer DDC boxes take the full sector strips again (X 6 to 35 and 92 to 121, 39 % held) and overlap the link boxes, which hold only 28 to 31 % of theirs.

The seeds stopped about nine minutes after they started, on a machine with a load average near 90.
