# Run 31: full-length runs on the release RTL

Commit `ef19649`, cloned into an empty folder, then `make full-rate`: the expected beams made by the model and checked against the committed case files, one Verilator build, and the two cases of run 30 side by side with their rate reports. The RTL is that of run 21 (`1b97ee4`), so this repeats run 30, whose RTL was that of `8759c0a`, on the image of the release, with the corrected end-of-run checks (DR-38). The machine was shared with the last release checks.

| Case | Window | Ping period | Simulated | Wall clock | clk_dsp cycles per second | Verdict |
|---|---|---|---|---|---|---|
| `full_window` | 14,000 | 14,400 | 1,434.0 ms | 3,010 s | 45,737 | PASS |
| `full_slot_range` | 16,384 | 16,464 | 1,647.0 ms | 3,523 s | 44,878 | PASS |

| Figure | Required | `full_window` ping 1 | `full_window` ping 2 | `full_slot_range` ping 1 | `full_slot_range` ping 2 |
|---|---|---|---|---|---|
| Live beam payload at the RGMII pins | 245.76 Mb/s | 245.760 | 245.760 | 245.776 | 245.776 |
| Live frames with a 12-byte gap | 264.58 Mb/s | 264.576 | 264.576 | 264.593 | 264.593 |
| SDRAM writes | 245.76 Mb/s | 245.760 | 245.760 | 245.761 | 245.761 |
| SDRAM reads | | 0 | 61.462 | 0 | 0.090 |

Rates in Mb/s, measured as run 30 describes. In ping 2 of `full_window` the whole of ping 1 sector 3 was resent, 2,800 packets in 58.217 ms at 492.328 Mb/s of payload, with SDRAM reads at 492.148 Mb/s beside the writes, and no live packet was lost:

```
resend datagram 0 entry 0 (ping 1 sector 3 ranges 0+14000): 2800 packets from 967.240 to 1025.457 ms, end answer done with 14000 sent at 1025.458 ms
transmit: 0 live and 0 resend sequence numbers missing, TX_DROPPED grew by 0 and TX_LOST by 0, 33600 packets handed to the MAC, 33600 live and 2805 resent packets and end answers received
beams: 0 of 14336000 samples differ from the model
resent beams: 0 of 1793280 samples differ from the model
```

Both pings were held in the store at the end (42,000 rows written, none beyond a slot), every row was refreshed within 63.920 ms, and the longest wait of a live row write was 138 clocks. Every figure of `full_window.rates` equals run 30's but one: the longest gap between two refresh commands, 1,272 clocks here against 1,276.

`full_slot_range` filled a whole slot, 16,384 rows per ping and 49,152 in all, none beyond the slot, with every beam equal to the model (0 of 16,777,216 words differ). The last and first rows of ping 1 were resent in ping 2 (5 packets, 0 of 3,072 resent words differ), and no live packet was lost. The 16,384-sample window ends in a group of four range samples, so its payload comes out 16,380 / 16,379 of 245.76 Mb/s, as in run 30.

Not run here: a whole-ping resend in the 16,384 case, and a window longer than a slot, which the `WINDOW` register now refuses.
