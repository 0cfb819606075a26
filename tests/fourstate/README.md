# Four-state run

The whole image RTL runs in Icarus, which keeps unknown values, and every control output is checked for an unknown value in every clock after its domain's reset has ended. The image is built without `SIM_DIRECT_CLOCKS`, so `mbes_clocks` makes `clk_dsp`, the SDRAM clock and both Ethernet clocks through `mbes_pll_model` from the 24 MHz and 25 MHz references, as on the board. The SDRAM and flash models of `tests/common/` and the DTR and USRMCLK models of `rtl/io/` are the board around it.

    python3 tests/fourstate/run.py

The check is `fourstate` in `tests/checks.list` and `make fourstate`.

## Stimulus

| Input | Drive |
|---|---|
| `ref_clk_24m`, `eth_clk_25m` | 24 MHz, and 25 MHz 50 ppm slow |
| `rgmii_rxc` | 125 MHz, 75 ppm fast |
| `fe_x_clk` | 192 MHz on all four boards, lanes held low, so no link locks |
| `reset_n` | low for the first 2 us |
| `pps_in` | one 20 us pulse at 22 us |
| RGMII receive | one control datagram at about 10 us that reads `ID`, `VERSION`, `STATUS`, `PING_NUMBER`, `TEMPERATURE` and `FLASH_STATUS`, built by `run.py` with its FCS |

## Checked outputs

A domain is checked from the first edge of its clock at which its root reset (`rst_dsp` or `rst_eth_tx`) is low.

| Outputs | Checked |
|---|---|
| `fe_x_sclk`, `fe_x_sync`, SDRAM CKE, CS, RAS, CAS, WE, BA and A, `flash_cs_n`, the CCLK level out of USRMCLK, `programn_out`, `phy_reset_n`, `led` | at every falling edge of `clk_dsp` |
| `reply_valid` of the register file's answer port, and `reply_data` and `reply_last` while it is high | at every falling edge of `clk_dsp` |
| `sdram_clk` | at both edges of `clk_dsp` |
| `rgmii_txc`, `rgmii_tx_ctl`, and `rgmii_txd` while `rgmii_tx_ctl` is high | at both edges of the 90-degree transmit clock, between the pin's own edges |

A run fails on any unknown value, and also when a domain never leaves reset or no reply reaches the register port and the RGMII pins, because such a run has checked too little.

## Planted fault

`run.py` copies `rtl/` and takes the reset off the phase counter of `ping_timing`. The counter then stays unknown after the reset and so do the sample clock and sync pins. The copy runs for 30 us beside the real image, and the check passes only when the copy fails on unknown output values. A missing line for the fault also fails the check.

## Results

`python3 tests/fourstate/run.py` at commit `78371d7`, on this machine with a load average of 60 to 160 from other work:

| Run | Simulated | Checks | Unknown | Result |
|---|---|---|---|---|
| image RTL | 200 us | 327,269 | 0 | pass. 53 reply bytes at the register port and 186 nibbles on TXD |
| phase counter without reset | 30 us | | from 2.109 us on, `fe_sclk` and `fe_sync` | fails, as it must |

Both runs together took 2 min 11 s of CPU time and 12 min 37 s of wall clock beside the other load. On an idle core the check takes about as long as its CPU time, which is why it is in `tests/checks.list` with a limit of 600 s. A 50 us run alone took 24 s of CPU time.

## What it does not catch

A bit select beyond a vector reads as unknown in Icarus, but an unknown `if` condition takes the else branch, so the unknown does not reach an output. Planted fault M5 (`stage_last[4]` of a 4-bit vector in `resend_output`) passed a 200 us run, because no resend runs in it and the condition would not propagate an unknown in any case (`python3 tests/fourstate/run.py --rtl COPY --run-us 200` on a copy with the M5 line). Such faults are left to lint and the Icarus unit testbenches.

The link domains, the receive MAC and the ping store's resend path carry no traffic here, so registers without reset that only traffic reaches are not exercised.
