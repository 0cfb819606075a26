# Run 16: every unit held by name (stopped)

Commit `7de7bae`, from a clean clone: `make BUILD=.../run15 pnr-seeds`. The RTL is that of run 13. The change is the floorplan: a region for every unit (links, DDC, MAC, ping store, host path, health and flash, steering and ping timing), each cell held by the name of its unit, with cells joined along nextpnr's cluster links so that no carry chain or LUT and flip-flop pair spans two regions.

Beforehand, placement-only runs of seed 1 (`nextpnr-ecp5 ... --placer static --pre-place <floorplan> --no-route`, on the synthesized netlist of this commit) had shown two things:

- Without the cluster joins, the static placer's strict legaliser ran for 19 minutes without finishing (killed), and HeAP stopped at once with `Unable to find legal placement for cell '$nextpnr_CCU2C_1033$CCU2_COMB0'`, a carry cell whose chain members were held in a region while the cell itself, named by nextpnr, was not. This is why holding whole sectors stalled in run 01.
- With the joins, placement finished, but the estimate after placement was far off:

```
Info: Max frequency for clock                 '$glbnet$clk_dsp': 39.20 MHz (FAIL at 96.01 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 165.59 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$eth_tx_clk': 161.26 MHz (PASS at 125.00 MHz)
```

Yosys names a LUT after a net near it, and at a unit boundary that net often belongs to the other unit (for example LUTs named `host.health.port_selected_...` feeding the ping store's registers, or `links.link[1].monitor...` feeding board C). Held by such names, the LUTs of one path sat in regions at opposite corners of the host band and the path crossed the die several times.

The full run was therefore stopped by hand about four minutes into placement, with no result on any seed (`summary.txt`, every seed `routing did not complete`), and no placement picture exists. The fix went into run 17: only flip-flops, LUT RAM, block RAM and multipliers choose a group's region, and LUTs outside those groups are free.

The machine was heavily loaded during these trials (load average 46 to 260 on 15 cores), so their run times say nothing about the flow's.
