# Run 17: floorplan of every unit with HeAP (failed in placement)

Commit `2599913`, from a clean clone: `make BUILD=.../run16 pnr-seeds`, which synthesized the image and ran `flow/pnr.sh` on seeds 1 to 4 side by side under the one-hour limit. The RTL is that of run 13. The flow differs from run 13 in three ways: every unit has a region (`doc/floorplan.rst`), only flip-flops, LUT RAM and hard blocks choose a group's region (the fix from run 16), and nextpnr places with HeAP instead of the static placer.

| Seed | Result | nextpnr status |
|---|---|---|
| 1 (committed) | still in the first iteration of HeAP's main placer after an hour, stopped at the flow's time limit | 124 |
| 2 | stopped in HeAP's main placer, no legal site for a packetizer flip-flop | 125 |
| 3 | the same | 125 |
| 4 | the same, on another packetizer flip-flop | 125 |

No clock figure exists for any seed, and no bitstream or placement picture. The three failing seeds stopped in the first iteration of HeAP's main placer, about 25 minutes after they started on a machine with a load average of 50 to 260 on 15 cores:

```
seed 2  ERROR: Unable to find legal placement for cell 'host.packets.header_shift_TRELLIS_FF_Q_61' of type 'TRELLIS_FF' after 10001 attempts
seed 3  ERROR: Unable to find legal placement for cell 'host.packets.header_shift_TRELLIS_FF_Q_9' of type 'TRELLIS_FF' after 10001 attempts
seed 4  ERROR: Unable to find legal placement for cell 'host.packets.pending_lost_..._TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts
```

Every failing cell is a packetizer flip-flop in the `host` box (X 20 to 105, Y 10 to 30). The host path, the MAC and the ping store hold 12,863 flip-flops between them, about 57 % of the flip-flop sites of the band they share, and a tile takes flip-flops of one clock and one reset net only, so the usable share is lower. The band was too full to legalise, not the box on its own (48 %).

The fix went into run 18 (`24e5e83`): the `host` box reaches down to Y 42, into the tops of the middle sector strips, which gives it 2,580 tiles (30.5 % held). Nothing else changed.

Seed 1 is the first seed stopped by the time limit. Its summary reads `routing finished: no, stopped at the flow's time limit`, the other three read `routing did not complete`, and `make pnr-seeds` ended with an error, as it must. Whether seed 1 would have failed like the others is not known.
