# sussex-mbes receive image

Verilog receive image of a four-sector multibeam echosounder on an ECP5 LFE5U-85F, speed grade 7, CABGA554. Four front-end boards send 96 hydrophone elements over source-synchronous LVDS links. Every element is mixed and decimated into four concurrent 20 kHz sector bands at 255, 285, 315 and 345 kHz, each sector forms 64 steered beams, and the beams leave as UDP over gigabit RGMII.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | every unit, data format, clock and reset, the main sizes and margins |
| `doc/interface.rst` | ports, pins, banks and I/O standards, registers, control datagrams, what is seen at the ports |
| `doc/design_review.rst` | the review table: failing cases, fixes and the test or run covering each |
| `doc/model_results.rst` | the bit-exact model's report (generated) |
| `runs/` | records of the full-size runs that decided something |

The test plans and case formats are in `tests/top/README.md`, `tests/cases/top/README.md` and the README of each unit test folder.

## Building and testing

The CI test command is

    make test

It runs every check listed in `tests/checks.list` side by side and ends with a line `N passed, N failed`: the pinout check and its bad-input cases, the flow settings and run summary checks, Verilator lint of the whole RTL, the bit-exact model's tests, the unit testbenches (links, DDC, beam path, host, health and flash, Ethernet, SDRAM controller, ping store, resend stream), the proof of the spare set's period check, the SDRAM timing budget, the self-checking top-level testbench against the model with its bad-input checks, the planted-fault (mutant) checks, and synthesis of the whole image with `synth_ecp5` followed by `nextpnr-ecp5 --pack-only`. `.ci/run` installs what CI needs and calls it. The proof needs `sby` and Yices, which are on this machine's PATH and have no Debian package; without them the check fails.

Other targets:

| Command | Does |
|---|---|
| `make synth`, `make pack` | synthesis and packing of the whole image |
| `make pnr` | place and route of the whole image on the committed seed (`flow/seed`) with the committed LPF, no allow-fail option |
| `make pnr-seeds` | the committed seed and three others side by side |
| `make ooc` | out-of-context timing of every unit (128 MHz for 96 MHz domains, 166 MHz for 125 MHz domains) |
| `make model` | the Murphi models of the ping store's resend protocol (installs `rumur` if missing) |
| `make model-report` | the bit-exact model's report, rewriting `doc/model_results.rst` |
| `make full-rate` | the full-length cases of `tests/cases/full_rate/` in Verilator with their rate reports, about an hour per case on an idle core (`FULL_RATE_JOBS` cases side by side, 2 by default) |
| `make runs` | every result above from the committed files |

Results go to `build/`, which is best made a link to a folder outside the checkout. Stages rerun when the content of their inputs changes, not their dates.

## Status

Figures below come from commit `b68e780` and run 13 (`runs/13-timing-driven-ripup/`) unless a row names another source. Later commits change documents and run records only: a per-board pad reset tried in run 14 was reverted, so the RTL, tests and flow are those of `b68e780`. The pinout is frozen at commit `35e9555` (`constraints/mbes.lpf`, checked by `tools/check_pinout.py`) and has not changed since.

### Met

| Item | Figure | Source |
|---|---|---|
| Timing on the full device | every clock met on the committed seed 1 and on seeds 2 and 3: `clk_dsp` 97.9, 96.4 and 97.4 MHz against 96; `rgmii_rxc` 129.0 MHz or more against 125; `eth_tx_clk` 142.2 MHz or more against 125; link clocks 108.4 MHz or more against 96. Seed 4 misses `clk_dsp` (below) | run 13 |
| Hold on the full device | 0 hold violations on every seed of runs 02 to 13 (run 01's log is gone) | `tools/pnr_summary.py`, run records |
| Bitstream | packs with `ecppack` from seeds 1, 2 and 3 | run 13 |
| Utilization | 41,084 LUT4 (49 %), 49,421 FF, 129 EBR (62 %), 80 MULT18X18D (51 %), 92 ports on 112 pins, 2 PLLs, the DTR and USRMCLK cells | run 13 |
| Out-of-context timing at 128 MHz (166 MHz for the 125 MHz domains), seeds 1 to 3 | sector beamformer 158.4, 161.3, 162.2 (`0da3f02`); beam path 153.1, 156.7, 155.0 (`2527c9f`); ping store with the SDRAM controller 128.2, 135.2, 130.6 (`2527c9f`); health and flash unit alone 158.3, 158.4, 156.6 (`0da3f02`); link path `clk_dsp` 155.6 or more and link clocks 143.6 or more (`cda9350`, seeds 1 to 4); Ethernet `clk_dsp` 190.0, 193.9, 188.0, receive 185.4, 183.3, 193.2 and transmit 193.6, 192.5, 195.8 (`99e2398`); sector DDC 165.8 (run 05, RTL unchanged since). `host_path` misses (below) | unit `ooc.sh` scripts |
| Cross-sector rejection, every sector against every other | 72.79 dB worst (requirement 70 dB): the 311.4 kHz tone of the 315 kHz sector in the 285 kHz sector | `doc/model_results.rst` |
| Passband ripple at the DDC output | +0.065 / -0.065 dB over ±10 kHz (requirement ±0.1 dB) | `doc/model_results.rst` |
| Added noise at each requantization point, 2.0 LSB rms input | mixer 11.3 LSB, FIR input 10.4 LSB, DDC output 10.0 LSB, requantizer (shift 20) 12.2 LSB; each under 0.1 % (9.13 LSB) | `doc/model_results.rst` |
| RTL against the bit-exact model | every beam word of every compared ping, and every resent packet's beams, in 39 top-level cases at full size (4 boards, 96 elements, 4 sectors, 64 beams) | `make test`, `top_cases` |
| Ping store and resends | SDRAM controller, ping store and resend engine built; entry results, resent packets, end answers and headers checked against the model in 15 resend cases; an overtaken resend stops and is reported (DR-3); resent headers are the slot's own (DR-18); a late write completion cannot move a reclaimed slot's mark (DR-21, unit case) | `top_cases`, `pingstore_unit` |
| SDRAM bandwidth under full live writes plus resends at the live rate | writes 245.7 Mb/s and resend reads 245.5 Mb/s sustained over 135 ms (requirement 492 Mb/s in all); 1,495.7 Mb/s with the command queue never empty, against 1.07 Gb/s usable | `sdram_unit`, cases `live_load` and `saturate` |
| SDRAM refresh | every row refreshed within 63.92 ms (requirement 64 ms), longest gap between refreshes 1,276 clocks, worst wait of a live row write 132 clocks | `sdram_unit`, case `live_load` |
| SDRAM timing budget | smallest margin 2.20 ns (read hold) with the SDRAM clock at 210 degrees, from the Trellis I/O cell figures and assumed part and board figures | `doc/parts/sdram.rst`, `sdram_budget` |
| Resends against live beams | the whole of ping 1 (160 packets) resent beside ping 2's live beams in 3.21 ms, no live packet lost, every live and resend sequence number accounted for | `resend_against_live_full_rate` |
| PPS time stamps | every beam packet's seconds and ticks checked in every case against a model of the PPS timer, including a PPS edge in the clock of a sync, a PPS that stops and one that returns | `pps_time_stamps` and every other case |
| Health and flash update | temperature through DTR, PLL B lock losses, flash read, page program, sector erase and status polling through USRMCLK, golden region refused and counted, PROGRAMN behind a two-write key | `health_unit`, `flash_unit`, four top-level cases |
| Alignment buffer index check (DR-22) and a missed sync marker (DR-23) | a late front end reads as missing and restarts; a missed marker restarts the link after 16 periods | link unit cases, `dr22_late_front_end`, `dr23_missed_sync_marker` |
| Review findings in the top-level testbench | DR-1, DR-2 (every domain, also in mid-resend), DR-3, DR-4, DR-6, DR-7, DR-10, DR-15, DR-16, DR-17, DR-18, DR-22, DR-23, DR-24, DR-26 | `tests/top/`, `doc/design_review.rst` |
| Line coverage of the RTL by the top-level cases | 96.9 % (5,015 of 5,173 lines; Verilator line coverage, which counts blocks), 39 cases, at commit `b68e780` | `TOP_COVERAGE=1 tests/top/run_all.sh` |
| Resend protocol model check | message model 4.8 M states, pipeline model 5.2 M states, both pass; 11 planted faults caught | `make model`, `make model-bugs` (not run again this round; the models are unchanged) |
| Every port on its pin with its I/O standard; bank voltages; LVDS sides; clock-capable pins | checked; 15 bad pinouts fail | `pinout_cases` |
| Planted faults | 10 rows; 6 caught by their checks (M1 to M3, M5, M6, M8), 4 shown equivalent and listed with their reasons (M4, M7, M9, M10) | `mutants` |
| Full-length runs at the stated rates in Verilator | windows of 14,000 and 16,384 range samples in three whole pings each, live beams 245.760 and 245.776 Mb/s at the RGMII pins (264.58 Mb/s of frames), SDRAM writes 245.76 Mb/s, a whole sector of ping 1 resent at 492 Mb/s beside ping 2 with no live packet lost, both pings held, row refresh within 63.92 ms, every beam of pings 1 and 2 equal to the model. The first runs failed on two testbench checks that did not hold for runs over 1.4 s (DR-30). With them changed, both pass at `70a0180` | run 30, `make full-rate` cases |
| CI | 24 checks, 24 passed, in 5.0 minutes on 15 cores from a clean clone with an empty HOME, at commit `7ac1675` | `.ci/run` |

### Open

| Item | State |
|---|---|
| `clk_dsp` on seed 4 | misses at 95.2 MHz in run 13 (link pad start-up logic of board C, 9.0 ns of route); the margins of the passing seeds are 0.4 to 2.0 % |
| `host_path` out of context at 128 MHz | 124.7, 118.6 and 119.2 MHz on seeds 1 to 3 at `95a4d38`, on the packetizer's group tracking (beam stream entry registers, 4 to 6 LUT levels and a carry chain) |
| Interface timing budgets of the links and RGMII, and a routed-delay check of every clock crossing | not written; nextpnr does not time the I/O cells and does not judge cross-domain paths. The SDRAM budget is written (above) |
| Netlist smoke test and a four-state run of the whole image | not done (release items) |


## Known issues

Each entry says what is missed or weak and why. Figures name their run.

1. **`clk_dsp` margin is thin and one seed of four misses.** Run 13 met 96 MHz on seeds 1, 2 and 3 (97.9, 96.4 and 97.4 MHz) and missed on seed 4 (95.2 MHz), on the link pad start-up logic of board C across 9.0 ns of route. Without the router's timing-driven rip-up the same netlist met only seed 2 (run 12), and runs 10 and 11 missed on every seed. Each of those runs failed on a different route of 5 to 10 ns between units that the placer put apart (ring read multiplexer, steering tag write, ping store compares, crossing FIFO pipelines, access port, transmit queues, reset copies), and each was taken off its route in turn. With the ping store in, about 49 % of the LUTs are used and the host, MAC and ping store are placed freely, so new paths of the same kind are likely to appear with any change. Run 14 showed it: a per-board reset for the pad logic met seeds 3 and 4 (103.3 and 99.1 MHz) but dropped seed 2 to 76.0 MHz and left seed 1 unrouted, and was reverted. Router2 with `--tmg-ripup` has no iteration limit of its own, so a seed that does not converge (seed 1 of run 14, stopped by hand after about 35 minutes) keeps `make pnr` running.
2. **Floorplan covers hard blocks only.** Holding every cell of a sector in its strip made the static placer's strict legaliser, and the HeAP placer, run past 8 and 15 minutes without progress. `flow/floorplan.py` therefore holds only each sector's multipliers and block RAMs in its strip. The units added since (ping store, SDRAM controller, health and flash) are placed freely, and every `clk_dsp` failure of runs 10 and 11 is a route between units that the placer put apart.
3. **Pinout departs from the plan's bank table.** nextpnr gives the first edge clock of every bank index 0, so one board per bank puts both dividers of a side on one CLKDIVF. Boards A and B receive in bank 7, C and D in bank 2; B's and D's sample clock and sync outputs stay in banks 6 and 3 (DR-11 in the review table).
4. **EBR output registers (DR-12) only partly met.** The crossing FIFOs read through instantiated DP16KD cells with their output register on, which took the Ethernet transmit clock out of context from 157.6 to 170 MHz and more. The other inferred EBRs still have a fabric register after the read, with the 5.05 ns clock-to-out on that path; it limits `beam_path` out of context on some seeds (7.0 ns). The flash page buffer has a LUT between its EBR and the register.
5. **Simulation models of hard cells.** `mult18_pipe`, `ebr_dual_port`, DTR and USRMCLK are simulated only through behavioural models written here, because the installed tools have none. The multiplier's and the EBR's register settings are checked in the netlist; the DP16KD's clock-enable hold behaviour, the DTR conversion (a 64-clock start pulse, DTROUT7 as done) and USRMCLK at the first clock after configuration are assumed.
6. **I/O timing.** nextpnr does not time IDDRX2F, IDDRX1F, ODDRX1F or USRMCLK. The SDRAM budget is derived by hand from the Trellis figures with assumed part and board figures; the link receive windows and RGMII have no budget yet. The SDRAM model is cycle-based, so simulation cannot tell a wrong pairing of SDRAM clock phase and capture edge, and only CAS latency 2 is simulated. The testbench drives the SDRAM clock at 180 degrees while PLL A gives 210.
7. **Clock crossings are not bounded in the routed delays.** Gray-coded counters need their bit skew under one destination period; out of context it was under 1.7 ns, but no check runs on the full device. The link's slot index record relies on an argued write order against the CRC-good bit, not a simulation.
8. **The repeat rule remembers one datagram from one host.** A late retransmission, two hosts taking turns, or a resend datagram repeated after any other datagram (a status poll, say) is executed again, and a repeated resend then sends its packets and end answers twice (DR-28). A `clk_dsp` reset forgets the stored reply.
9. **Link loss rules cost whole pings.** A front end whose latency sits at or just above `L`, so that part of every frame is late, is restarted once per ping and every ping is invalid. A missed marker is not detected when the ping length is a multiple of 65,536 samples (the samples are then right), each detection zeroes 16 periods of that board, and a front end that misses every marker loses every ping.
10. **Beams around a link stop differ from the model (DR-29).** The model zeroes a stopped board from the stop on; the RTL's beams differ in the range samples whose filter history holds the stop (3,176 words in 31 range samples in a trial). The cause is not traced; the compared cases keep stops outside compared filter histories.
11. **Cross-sector rejection margin** is 0.79 dB above the project's 72 dB design target (2.79 dB above the requirement), an equiripple limit of the 40-tap FIR.
12. **DDC clip level** is -15.6 dBFS for an in-band tone (DR-7), 0.9 dB below the plan's estimate, because the noise rule was met at 10 LSB rather than exactly 9.13.
13. **Band-edge loss of steered beams** is up to 2.16 dB near 19 degrees, more than the 1.65 dB the plan expected (DR-8).
14. **Resource figures against the requirements' estimates.** The link path uses about 1,342 LUT4 per board against 1,100; the MAC about 4,285 LUT4 against 4,000 for MAC, UDP and register access together; the ping store and SDRAM controller about 2,014 LUT4 and 8 EBRs against 1,800 and 4 (the row buffer takes 4 EBRs, because a second read port on the packetizer's ring would need a second copy of it); the health and flash unit about 650 LUT4 and 1 EBR, on top of a register file of about 2,610, against 2,500 for the whole register line. The DDC needs 10 EBRs and 12 multipliers per sector against 14 and 13. These are estimates; nothing was padded or cut.
15. **Ping store limits.** Range samples from 16,384 on are not stored and a resend past them is malformed, while `WINDOW` accepts up to 65,535. A ping whose range samples arrive during the controller's power-up, about 100 us after a `clk_dsp` reset, is not stored (counted). The live writer's row buffer would mix pings if a ping's first beams came before the previous ping's last row was written, which the transmit lead and base lag rule out. The read check is made a clock before the grant, argued equal in the specification and checked by an assertion in the unit testbench only. A slot claimed again with the same ping number as a write in flight voids that write's completion.
16. **SDRAM controller margins.** The longest row refresh interval is 63.92 ms against 64 ms. A `clk_dsp` reset restarts the power-up sequence, so no refresh is issued for about 107 us and a row open at the reset stays open about 100 us, near tRAS max if the reset is held long; the data is given up at that reset anyway. `write_wait_max` counts the power-up after a reset. DQM never masks and CKE never drops after power-up. Timers hold 63 clocks, so a part figure above 656 ns would be cut short.
17. **Resend timing.** A live group that falls due in the clock a resent record starts waits for one resent packet (1,326 clocks of its 4,400-clock slack), and the multiplexer holds up to 16 bytes. Each resend entry is answered 17 clocks after its start. Only one end answer waits for the output at a time. The live packet delay behind a resend is not measured at the top level. `TX_PACKETS` counts live packets only, so lost resent packets show only as gaps in the resend counter against `TX_LOST`.
18. **Packetizer.** A packet in progress when its group is overtaken is rolled back and counted in `TX_DROPPED`, conservatively. A ping that ends without its last range sample loses its open group uncounted.
19. **Steering table copy** after a swap needs runs of three clocks without a table write; a host writing every clock could starve it (not tested).
20. **Not simulated:** a nonzero near-field second difference; the lane data eye and RGMII setup and hold; DELAYF taps; bus gaps into the DDC; real flash program and erase times; the reboot at the top level (unit test only); a ping enable rise in the middle of a resend; a reset of `eth_tx_clk` alone inside a resent record; a window longer than a slot at the top level. The full-length windows, a 14,000-sample resend and a second temperature reading ran in run 30 only. `make full-rate` has not run end to end from a clean clone. Each of its cases takes about an hour of one core, and took over two hours with the machine fully loaded.
21. **Back-pressure in the top-level testbench.** `backpressure_tx` and `overflow_tx` stop the transmit clocks, which the hardware never does; `resend_against_live_full_rate` loads the transmit path with real resends.
22. **Flag bit 2 (truncated)** is never set by this image.
23. **Counters** for saturations and lag clamps stick at 2^32 - 1, while the link, Ethernet and packet counters wrap; the ping store's lost-row count wraps at 2^16.
24. **Received UDP and ICMP checksums** are not checked; the echo reply's checksum is updated incrementally, so a bad request checksum gives a bad reply checksum. The largest echo answered is 1,472 data bytes.
25. **Line use.** Back-to-back frames leave 33 bytes between them rather than 12; a resent packet took about 20 us beside live beams against 11.2 us of line time.
26. **Out-of-context margins.** `host_path` with the ping store inside misses 128 MHz out of context (124.7, 118.6 and 119.2 MHz on seeds 1 to 3 at `95a4d38`), limited by the packetizer's group tracking; the SDRAM controller's activate decision into its issue address reset moves by up to 6 MHz with small edits. The health address ranges are decoded in two places (register file and health unit), which must change together.
27. **Netlist checks depend on yosys.** The structure checks hold the number of LUT levels between registers; an unrelated edit can let the optimiser chain a level deeper and trip them, without a real timing problem.
28. **Health, flash and PPS.** The DTR code is given raw with no calibration. The flash command set and times are assumed; a flash left in deep power-down reads as busy for ever, because the logic never sends the release command. A `clk_dsp` reset in a page program can leave the page partly programmed (the host must poll and program again). The golden region is protected in the logic only (WP# held high, the flash's own protection bits never set). Only PLL B losses are counted, and a drop shorter than two clocks can be missed. A pending reboot is cancelled only by a `clk_dsp` reset. There is no PPS-lost flag, the tick count wraps after 44.7 s, a returning PPS adds one second however many were missed, and a glitch adds a second.
29. **Verilator reads a bit select beyond a vector as a real bit.** Planted fault M5 passed every Verilator test and is caught only by an Icarus testbench. Lint and the four-state run due at release catch such faults.
30. **Beam stream multiplexer ready during its reset (DR-27).** Its ready outputs stay high while its own reset is asserted; inside `host_path` both sources are reset with it.
31. **Top-level harness hooks.** The PPS model reads read-only hooks on the sync strobe, the ping number and the PPS timer's reset copy, so a netlist run checks only that the seconds field is 0 and fails a case with PPS.
