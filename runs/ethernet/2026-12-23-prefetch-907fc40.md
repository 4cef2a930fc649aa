# Egress idles at profile 0, two images at the pins, 907fc40

We ran the egress case of note SDRAM controller and interface (Efficiency) through the whole device. Port 0 of image A sent 2,000-byte class 0 frames back to back at line rate, and port 1 a 64-byte class 7 frame every 2.24 us, for exactly 24 radio frames (3 ms) of image A's mapper at profile 0. Image B sent nothing. The run was made on the RTL of 907fc40, from a tree of that commit with the bench changes of this record added and not yet committed.

```
bash tests/top_eth/run.sh prefetch
```

The case is `tests/cases/top_eth/prefetch.txt`. The traffic starts at the first frame tick after 2.0 ms, once the path carries frames and the rings are ready, and stops at the 24th tick after it. The bench delineates the GFP stream that image A's mapper takes, byte by byte, so every Ethernet byte of a radio frame is known as an idle, a core header or payload. A radio frame counts as queued when a committed frame waited in a ring at its tick. At the far end, image B counts the good frames its delineator hands to each transmitter while it takes the same frame numbers.

## Result

The run passed (`PASS top_eth prefetch`, build 103 s, run 619 s, 13.30 ms simulated at 21.5 us/s on two cores beside other work). A third of the Ethernet bytes were idles while frames were queued:

```
2.003 ms: image A opens the egress window at frame 15, profile 0
5.002 ms: image A closes the egress window before frame 39
12.650 ms: counters read after the queues drained, 7.150 ms after the verdict was asked
egress A profile=0 radio_frames=24 queued_frames=23 idle_percent=35.19 queued_idle_percent=33.93 class7_sent=1297 class7_offered=1340 class7_mapped=1297 class0_sent=12 class0_offered=186 class0_mapped=12
```

| Figure | Queue unit bench (SDRAM note, reads ahead) | Whole device, this run |
|---|---|---|
| Idle share of the Ethernet bytes, every radio frame of the window | not given | 35.19% (24 frames) |
| Idle share, radio frames that started with a committed frame waiting | 29.2% | 33.93% (23 of 24 frames) |
| Class 7 frames sent of those offered | 1,320 of 1,339 | 1,297 of 1,340 |
| Class 0 frames sent of those offered | 18 of 185 | 12 of 186 |

Offered frames are those whose preamble started at image A's PHY pins inside the window. Sent frames are those handed to image B's transmitters from the window's radio frames, and image A's mapper ended as many in the same radio frames (`mapped`). The only radio frame that did not count as queued is the first, at whose tick the traffic had just begun. The known issues give 32% for this case. We measured 33.93%, and the queue unit bench of the SDRAM note gave 29.2% with the mapper taking 100 Mbyte/s.

The idles are those that the note puts down to the two-frame prefetch credit. With class 7 holding most of the radio frame in 64-byte frames, the prefetch FIFO often holds no frame when the encapsulator needs one, because a 64-byte frame leaves in well under a read's round trip behind the 2,000-byte class 0 writes. Class 7 still kept up with its offer (the 43 frames not sent are about 96 us of its traffic), and class 0 got what the idles left, 12 frames against about 40 that the radio frames could have carried.

## Consistency checks

Besides the bench's Ethernet verdict (every frame bit-exact and in order within its port and class, the counters over SPI equal to the offered frames, the far MACs' sent counts equal to what their PHYs took, no part model fault), the measurement's own verdict requires:

- the window closed at both ends, and the mapper's stream stayed delineated throughout;
- the mapper took the profile's 7,216 Ethernet bytes in every radio frame, within two words over the window;
- for each class, the far end handed over no more frames than the mapper ended in the window, and at most one fewer, since the mapper's last two words before the closing tick can go into the next radio frame;
- no more frames sent than offered, and every good frame offered by image A delivered by the end.

All 188 class 0 and 1,350 class 7 frames offered were delivered, none was refused at the MAC or at admission and no ring lost a frame.

## Seen to fail

We ran the same build with `+plant_egress=2`, which adds two to the far count of the lowest class offered. The measurement verdict failed as it should:

```
FAIL egress A class 0: 12 frames ended in the window at the mapper, 14 handed over at the far end
FAIL tb_top_eth
```

The first form of this check, run on 33211cc, counted the encapsulator's frame starts against the far end with one frame of slack either way. It let a plant of two pass and failed only at three. It also gave class 0 to the window's first frame, which was a class 7 frame, from the descriptor read beside the start pulse. We did not trace that, and replaced the count with the delineation above, under which the two ends agree exactly. The idle figures of that run were the same, because every frame length of the case is a multiple of four.

## Not checked

- The case does not wait for circuit service, so no circuit verdict is reached. The modem latency is the model's 0.3 ms.
- It is one sample, with one set of PHY offsets and one SDRAM board delay. Image B carries no traffic, so the two images share nothing but the radio.
- The queued flag is sampled at each frame tick only. How the idles fall within a radio frame, the prefetch FIFO's fill and the ring occupancy were not recorded.
- A credit counted in words, which the SDRAM note names as the fix, was not tried.
