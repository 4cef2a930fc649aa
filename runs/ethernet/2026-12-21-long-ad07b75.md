# Full-length Ethernet run at the top level, tree of ad07b75

We ran `make eth-long` (`tests/top_eth/run.sh long`, case `tests/cases/top_eth/long.txt` as generated at ad07b75) on the tree of commit ad07b75: two complete images at their pins, with both PHYs of each image offering line-rate traffic in all eight classes, lengths of 64, 1,522 and random in between and every 16th frame a runt or an FCS error. Both ports of both images ran at line rate from 1.0 to 3.0 ms at the top profile. Each direction then stepped through all eight profiles down and up, a request every 4.5 ms from 3.0 ms, with 0.4 ms of line-rate traffic after each switch and a throughput window over each profile. The run simulated 71.63 ms in about 2 h 35 min of a loaded machine (5 to 8 us of simulated time a second).

## Result

The run failed its Ethernet verdict, because the case read the counters while about 120 frames a port were still queued. Every other check of the run passed.

- Each direction took all 14 switches. The 32 circuits saw no violation, bit error or slip after acquisition (125,825 bits checked on circuit 0, one AIS at the start).
- No frame of any class was lost: every offered good frame was delivered or was still queued at the verdict, no frame was refused at the MAC or at admission, no ring lost a frame and no transmit FIFO dropped one. Every class 6 and 7 frame was delivered, so the loss of admitted class 6 and 7 frames through the fade is zero.
- In every one of the 15 windows of each direction the mapper took exactly the profile's Ethernet bytes in every radio frame.

The verdict's failures were the frames still queued (127, 122, 117 and 114 on the four direction and port pairs) and the far MACs' sent counts, read over SPI while frames were still leaving (1,077 against 1,080 seen by the PHY, and so on). The 2 ms at the top profile left about 140 kB in each image's queue, which the case had not allowed for, and the fade added its own backlog at the low profiles. The case now runs 1.4 ms at the top profile and drains 1.5 ms longer (230db3b), and a second run is on that case.

## Throughput

At the top profile, with both ports of both images at line rate (window 1.3 to 3.0 ms):

| Figure | Image A | Image B | Specification |
|---|---|---|---|
| SDRAM written | 1.944 Gb/s | 1.941 Gb/s | 1.97 Gb/s offered at 1,518 bytes, 1.78 Gb/s the most at 70% efficiency |
| SDRAM read | 0.391 Gb/s | 0.378 Gb/s | 0.46 Gb/s (7,216 Ethernet bytes a frame) |
| Data on the SDRAM bus | 73.0% of `mem_clk` cycles | 72.5% | 2.24 Gb/s (70%) available |
| Frames refused at the MAC | 0 | 0 | refused only when the write path backs up |

The controller served 2.33 Gb/s of data, above the 2.24 Gb/s that 70% efficiency would give, without refusing a frame, so on this mix of lengths it ran above 73% efficiency with room to spare. The read rate is below the 0.46 Gb/s of a full radio frame of Ethernet bytes, because the window starts 0.3 ms after the traffic, when the reads had not yet reached their rate, and because 4 to 5% of the Ethernet bytes were idles.

Per profile (each window 4.0 ms, 32 radio frames, except the first of 1.7 ms and the last of 4.6 ms):

| Window | Profile | Ethernet bytes a frame (specification) | Taken by the mapper, A / B | Frame bytes while queued, A / B | Far PHYs, A / B (Mb/s) |
|---|---|---|---|---|---|
| 1 | 0 | 7,216 | 7,216.0 / 7,216.0 | 95.6% / 94.6% | 358.7 / 352.2 |
| 2 | 1 | 5,656 | 5,656.0 / 5,656.0 | 96.9% / 98.1% | 324.5 / 334.6 |
| 3 | 2 | 4,092 | 4,092.0 / 4,092.0 | 96.2% / 97.5% | 220.3 / 237.1 |
| 4 | 3 | 3,312 | 3,312.0 / 3,312.0 | 96.2% / 98.6% | 183.3 / 195.3 |
| 5 | 4 | 2,532 | 2,532.0 / 2,532.0 | 97.2% / 96.8% | 143.4 / 148.0 |
| 6 | 5 | 1,748 | 1,748.0 / 1,748.0 | 97.2% / 97.3% | 99.6 / 104.1 |
| 7 | 6 | 968 | 968.0 / 968.0 | 98.0% / 96.9% | 54.6 / 55.9 |
| 8 | 7 | 188 | 188.0 / 188.0 | 100.0% / 100.0% | 12.0 / 9.9 |
| 9 | 6 | 968 | 968.0 / 968.0 | 99.7% / 95.0% | 58.2 / 54.7 |
| 10 | 5 | 1,748 | 1,748.0 / 1,748.0 | 97.1% / 97.2% | 101.0 / 97.0 |
| 11 | 4 | 2,532 | 2,532.0 / 2,532.0 | 96.9% / 96.6% | 146.2 / 134.5 |
| 12 | 3 | 3,312 | 3,312.0 / 3,312.0 | 95.5% / 97.6% | 187.8 / 180.3 |
| 13 | 2 | 4,092 | 4,092.0 / 4,092.0 | 96.6% / 95.2% | 236.7 / 222.0 |
| 14 | 1 | 5,656 | 5,656.0 / 5,656.0 | 96.2% / 96.7% | 317.9 / 310.3 |
| 15 | 0 | 7,216 | 7,216.0 / 7,216.0 | 96.5% / 96.7% | 411.9 / 405.7 |

The queues held a frame through every window, so the frame share is the radio's Ethernet throughput under load: 94.6 to 100% of the specification's Ethernet bytes carried frames, and the rest were idles that the encapsulator sends while the prefetch FIFO waits for the SDRAM. The rate at the far PHYs is lower than the frame bytes by up to 8% in some windows, because it counts frames as they leave the far transmitters and the modem's latency changes at each step (0.05 to 1 ms) move deliveries across the window's edges.

## Not checked

- The counters' identity with the scoreboard was not reached (see Result).
- The refusal order was not exercised, because no frame was refused.
- The run does not reset an Ethernet domain; the short case does.
- Hold and I/O timing are outside simulation, and the simulation cells have no setup or hold.

## Second run, 230db3b

We ran the lengthened case (1.4 ms of line rate at the top profile, 1.5 ms more of drain) on a clean clone of 230db3b, which also has the third attempt at the queue unit's size, the tracker's residual against the current timeline, the mapper's registered lane count and the controller's own reset. It simulated 73.15 ms in about 2 hours.

The run failed its verdict for the same reason as the first, with fewer frames queued. Every other check passed again: 14 switches each way, no violation on any of the 32 circuits, no frame of any class refused, lost with the rings or dropped at a transmitter, every class 6 and 7 frame delivered, and exactly the profile's Ethernet bytes taken in every radio frame of all 30 windows, 95.3 to 100% of them frames while queued. At the top profile image A wrote 1.947 Gb/s and read 0.390 Gb/s, image B 1.937 and 0.375 Gb/s, with data on 73.0% and 72.3% of the SDRAM's cycles (window 1.3 to 2.4 ms).

| Direction, port | Offered | Delivered at the verdict | Far MAC's sent count | Seen by the far PHY |
|---|---|---|---|---|
| A-to-B port 0 | 1,132 | 1,108 | 1,104 | 1,108 |
| A-to-B port 1 | 1,127 | 1,107 | 1,098 | 1,107 |
| B-to-A port 0 | 1,127 | 1,127 | 1,117 | 1,127 |
| B-to-A port 1 | 1,137 | 1,137 | 1,127 | 1,137 |

The last window at the top profile (6.1 ms) still had a frame queued in 99% of its cycles, so the fade left more than the 1.5 ms of extra drain could carry. Image A still held 44 frames when the counters were read. B-to-A had delivered every frame by the end of the verdict, but its sent counts were taken at `SNAPSHOT`, about 10 frames before the last frames left, because the verdict's SPI reads take about half a millisecond. The bench now waits for both images' queues to empty and then 1.5 ms more before it takes `SNAPSHOT`, and fails if they have not emptied within 30 ms (tb_top_eth). That wait has been run on a short case whose verdict is asked while frames are queued, not yet on the full-length case.
