# Run 32: full-length runs on the RTL of run 24

Commit `0658e4a`, cloned into an empty folder with an empty build folder, then `make full-rate`: the expected beams made by the model and checked against the committed case files, one Verilator build, and the two cases side by side with their rate reports. The RTL is that of sign-off run 24, so this repeats run 31 on the link lane with the index rule decided on clean frames (DR-46). The machine carried run 24, the top-level coverage run and two CI runs for most of the time.

| Case | Window | Ping period | Simulated | Wall clock | clk_dsp cycles per second | Verdict |
|---|---|---|---|---|---|---|
| `full_window` | 14,000 | 14,400 | 1,434.0 ms | 9,448 s | 14,571 | PASS |
| `full_slot_range` | 16,384 | 16,464 | 1,647.0 ms | 10,552 s | 14,985 | PASS |

| Figure | Required | `full_window` ping 1 | `full_window` ping 2 | `full_slot_range` ping 1 | `full_slot_range` ping 2 |
|---|---|---|---|---|---|
| Live beam payload at the RGMII pins | 245.76 Mb/s | 245.760 | 245.760 | 245.776 | 245.776 |
| Live frames with a 12-byte gap | 264.58 Mb/s | 264.576 | 264.576 | 264.593 | 264.593 |
| SDRAM writes | 245.76 Mb/s | 245.760 | 245.760 | 245.761 | 245.761 |
| SDRAM reads | | 0 | 61.462 | 0 | 0.090 |

Both rate reports are equal, line for line, to run 31's. In ping 2 of `full_window` the whole of ping 1 sector 3 was resent, 2,800 packets in 58.217 ms at 492.328 Mb/s of payload, with SDRAM reads at 492.148 Mb/s beside the writes, and no live packet was lost:

```
resend datagram 0 entry 0 (ping 1 sector 3 ranges 0+14000): 2800 packets from 967.240 to 1025.457 ms, end answer done with 14000 sent at 1025.458 ms
transmit: 0 live and 0 resend sequence numbers missing, TX_DROPPED grew by 0 and TX_LOST by 0, 33600 packets handed to the MAC, 33600 live and 2805 resent packets and end answers received
beams: 0 of 14336000 samples differ from the model
resent beams: 0 of 1793280 samples differ from the model
1433.982 ms simulated, 137662287 clk_dsp cycles in 9447.5 s (14571 cycles per second), 2834 status polls
```

Both pings were held in the store at the end (42,000 rows written, none beyond a slot), every row was refreshed within 63.920 ms, the longest gap between two refresh commands was 1,272 clocks, and the longest wait of a live row write was 138 clocks.

`full_slot_range` filled a whole slot, 16,384 rows per ping and 49,152 in all, none beyond the slot, with every beam equal to the model (0 of 16,777,216 words differ). The last and first rows of ping 1 were resent in ping 2 (5 packets, 0 of 3,072 resent words differ), and no live packet was lost. The 16,384-sample window ends in a group of four range samples, so its payload comes out 16,380 / 16,379 of 245.76 Mb/s, as in runs 30 and 31.

The cases took 2.6 and 2.9 hours of one core here, against 50 and 59 minutes in run 31. The simulation rate was about 13,700 cycles per second over the first ping, with the machine fully loaded, and about 15,000 over the later pings, when it carried less, so the difference from run 31 comes mostly from the machine.

Not run here: a whole-ping resend in the 16,384 case, and a window longer than a slot, which the `WINDOW` register refuses.
