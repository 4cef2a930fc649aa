# Full-length Ethernet run at the top level, 601b969

We ran `make eth-long` on a clean clone of 601b969, with the verdict that waits for the queues to drain (17bc363) and this round's Ethernet changes: the registered admission threshold and total sums, the register slices on the frame and counter streams, the local resets, the SDRAM controller's defence against a `core_clk` reset alone and the event collectors' counts. The case is the lengthened one of 230db3b: both ports of both images at line rate for 1.4 ms at the top profile, then each direction through all eight profiles down and up with 0.4 ms of line-rate traffic after each switch. The run simulated 75.16 ms in 2 h 7 min beside other work.

Between 601b969 and the current commit the RTL differs only in the framers and a comment of the event collector, so the Ethernet path of this run is the current one. `rtl/recovery` has not changed since ac43d0b, whose full fade was co-simulated with no mismatch (fade record of ac43d0b), so `make fade` was not run again.

## Result

The run passed (`PASS top_eth long`). The counters were read 2.010 ms after the verdict was asked, once both images' queues had drained, and equal the scoreboard.

- Each direction took all 14 switches, and the 32 circuits saw no violation, bit error or slip after acquisition.
- Every offered good frame was delivered: 1,132, 1,127, 1,127 and 1,137 frames on the four direction and port pairs. No frame of any class was refused at the MAC or at admission, and no ring lost a frame, so the loss of admitted class 6 and 7 frames through the fade is zero.
- In every one of the 15 windows of each direction the mapper took exactly the profile's Ethernet bytes in every radio frame.

```
74.510 ms: counters read after the queues drained, 2.010 ms after the verdict was asked
A-to-B port 0: 1132 offered, 1132 delivered, 0 lost; refused at the MAC '{'h0, ...}, at admission '{'h0, ...}
PASS top_eth long (build 67 s, run 7612 s)
```

## Throughput

At the top profile, with both ports of both images at line rate (first window, 1.1 ms):

| Figure | Image A | Image B | Specification |
|---|---|---|---|
| SDRAM written | 1.947 Gb/s | 1.937 Gb/s | 1.78 Gb/s, the most the receive FIFOs' class drop lets through at 70% efficiency |
| SDRAM read | 0.390 Gb/s | 0.375 Gb/s | 0.46 Gb/s (7,216 Ethernet bytes a frame) |
| Data on the SDRAM bus | 73.0% of `mem_clk` cycles | 72.3% | 2.24 Gb/s (70%) available |
| Frames refused at the MAC | 0 | 0 | refused only when the write path backs up |

The controller served 2.34 Gb/s without refusing a frame, above the 2.24 Gb/s of 70% efficiency. The read rate of the first window is below 0.46 Gb/s because the reads had not reached their rate in its first 0.3 ms; the last window at the top profile, with the queues full, read 0.422 and 0.426 Gb/s.

Per window (4.0 ms and 32 radio frames each, except the first of 1.1 ms and the last of 6.1 ms):

| Profile | Ethernet bytes a frame (specification) | Taken by the mapper, A / B | Frame bytes while queued, A / B | Far PHYs, A / B (Mb/s) |
|---|---|---|---|---|
| 0 | 7,216 | 7,216.0 / 7,216.0 | 98.8% / 95.2% | 335.6 / 339.4 |
| 1 | 5,656 | 5,656.0 / 5,656.0 | 98.7% / 98.1% | 283.4 / 285.7 |
| 2 | 4,092 | 4,092.0 / 4,092.0 | 96.6% / 97.0% | 197.9 / 206.4 |
| 3 | 3,312 | 3,312.0 / 3,312.0 | 97.0% / 97.2% | 166.3 / 172.8 |
| 4 | 2,532 | 2,532.0 / 2,532.0 | 97.3% / 98.0% | 140.1 / 143.7 |
| 5 | 1,748 | 1,748.0 / 1,748.0 | 97.8% / 98.4% | 93.7 / 103.8 |
| 6 | 968 | 968.0 / 968.0 | 96.8% / 98.1% | 56.1 / 61.4 |
| 7 | 188 | 188.0 / 188.0 | 100.0% / 100.0% | 12.6 / 14.2 |
| 6 | 968 | 968.0 / 968.0 | 99.5% / 98.3% | 58.2 / 57.6 |
| 5 | 1,748 | 1,748.0 / 1,748.0 | 99.3% / 96.6% | 103.3 / 100.0 |
| 4 | 2,532 | 2,532.0 / 2,532.0 | 98.0% / 98.8% | 143.1 / 147.0 |
| 3 | 3,312 | 3,312.0 / 3,312.0 | 97.8% / 98.2% | 189.7 / 193.7 |
| 2 | 4,092 | 4,092.0 / 4,092.0 | 97.6% / 98.2% | 231.7 / 239.5 |
| 1 | 5,656 | 5,656.0 / 5,656.0 | 96.3% / 98.3% | 319.3 / 334.6 |
| 0 | 7,216 | 7,216.0 / 7,216.0 | 96.1% / 97.5% | 409.4 / 415.6 |

## Not checked

- The case's latency lines at time 0 are overwritten by the modem model's start-up, so the modem latency was 0.3 ms at every profile in both directions, not the 0.05 to 1 ms the case names (listed miss `top_short_latency` shows what the short case does with its latencies applied).
- No frame was refused, so the refusal order is the overload case's (Ethernet test plan).
- The run resets no Ethernet domain; the short and smoke cases do.
