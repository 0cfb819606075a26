# Netlist smoke test

The `smoke` case of the top-level testbench runs on the synthesized netlist of the whole image, with every check that the RTL run makes: beams against the model, packet headers, PPS stamps, register replies, counters and health registers. The netlist is the one that `make synth` writes as JSON, turned into Verilog by `flow/netlist.tcl` (`write_verilog -noattr`) so that synthesis and packing are not slowed by it. The harness, the front-end, PHY and host models and the case are those of `tests/top/`, built with `TOP_NETLIST` set.

    make netlist-smoke

runs `tests/netlist/run.sh`: synthesis if its inputs changed, the Verilog netlist, the Verilator build, the `smoke` case, and then the bad netlist below. It is part of `make runs` and not of CI, because each Verilator build of the netlist takes far longer than CI allows (below).

## Cell models

| Cells | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | Yosys's `common_sim.vh` and `ccu2c_sim.vh`, read from `$(yosys-config --datdir)/ecp5` at build time |
| TRELLIS_IO | ours (`cells.v`), because Verilator rejects Yosys's model as a tristate at the top level (it compares `T` with z). `build.sh` removes that one module from a copy of `common_sim.vh` in the build folder |
| DP16KD, MULT18X18D | ours (`cells.v`), because Yosys gives them as black boxes |
| EHXPLLL | ours, a stand-in that passes the harness's `sim_` clocks and lock levels of `tb_top` through by name, picked by the divider settings. The phase settings are not simulated |
| ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, IDDRX1F, ODDRX1F | ours, with the timing of the RTL models in `link_io`, `rgmii_io` and `ddr_clock_out`. DELAYF adds no delay |
| DCCA | ours, the clock gated by CE with no delay |
| DTR, USRMCLK | the project's `rtl/io/dtr_model.v` and `rtl/io/usrmclk_model.v` |

The DP16KD model keeps the 18-bit rows of the INITVAL words. A 9, 4, 2 or 1-bit port addresses a field of a 9-bit byte, the 36-bit mode pairs rows `2a` and `2a + 1` with port A writing and port B reading, and the 18-bit and 36-bit write ports take their byte enables on the low address pins, which is how Yosys maps its memories. It models NORMAL, WRITETHROUGH and READBEFOREWRITE, NOREG and OUTREG, synchronous and asynchronous read reset and the chip select decode. It stops on mixed port widths, which the image does not use. The MULT18X18D model registers on `CLK0` only and stops on any other setting. A read that meets a write on the other port returns the old word. None of these models has been compared with the silicon.

## Harness differences

`tb_top.v` with `NETLIST` defined leaves out the `sim_` ports of `mbes_top` and takes the flash clock from the USRMCLK model. `TB_HOOKS` is not defined, because the netlist has no named reset nets, so a case with a reset event cannot run on it. The PPS stamps need no hook. The flash model's counters are still read through `board_hooks.vlt`, because the flash model is not part of the netlist.

## Bad netlist

`run.sh` swaps the filters of sectors 0 and 1 in a copy of the netlist (the instances of `sector_ddc` with K = 17 and 19), builds it, and runs `smoke` again. The check passes only when that run fails with beam words that differ from the model. A netlist in which either instance is missing fails the check.

## Results

Figures from this branch at commit `78371d7`, whose RTL is that of `b68e780`, on this machine while other work kept the load average between 60 and 230.

| Step | Figure |
|---|---|
| netlist | 24,084 LUT4, 49,499 TRELLIS_FF, 6,350 CCU2C, 262 TRELLIS_DPR16X4, 129 DP16KD, 80 MULT18X18D, 42 MB of Verilog (`make synth`, `flow/netlist.tcl`) |
| Verilator build, split and at -O1 | 38 min of wall clock and 9 min 34 s of CPU time with two compile jobs (`TOP_NETLIST=build/synth/mbes_top_netlist.v TOP_BUILD_DIR=build/netlist/image TOP_BUILD_JOBS=2 tests/top/build.sh`) |
| Verilator build, unsplit at -O2 | one compile unit not finished after 18 min of CPU time, stopped |
| Icarus | `iverilog` did not finish elaborating the netlist with the same cell models after 12 min of CPU time, stopped. Icarus is far too slow at this size, so the test uses Verilator |
| `smoke` on the netlist | passes: 0 of 51,200 beam words differ from the model, 160 packet headers with the PPS stamps of the model, every counter and health register as in the RTL run. 1,272,737 `clk_dsp` cycles took 2,399 s of wall clock and 15 min 15 s of CPU time, about 1,390 cycles per CPU second against about 38,000 per wall-clock second for the RTL build under the same load (`TOP_SKIP_BUILD=1 TOP_BUILD_DIR=build/netlist/image TOP_CASE_TIME_LIMIT=7000 tests/top/run_case.sh smoke`) |

On an idle core the smoke case should take about 15 minutes and each build about 10, so `make netlist-smoke` needs about an hour for both netlists and stays out of CI.

The bad netlist with swapped sectors was written and its build started, but its run had not ended when these figures were recorded, so its failure has not been seen yet.
