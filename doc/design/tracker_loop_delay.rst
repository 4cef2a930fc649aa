Frame tracker loop delay
========================

The tracker's timeline is a second-order loop: each tracked residual moves the next instant by ``r`` >> ``a`` and the period by ``r`` >> ``b``. The specification sizes the gears for a loop without delay. The residual of frame ``n`` is taken against ``history``\ [``n`` mod 32], which was written when the instant of ``n`` fell due, about nine and a half frames before the frame arrives. A correction made by frame ``n`` therefore first reaches the instant of frame ``n`` + 10, or ``n`` + 11 when the frame takes longer on the link than the half frame of lead (profile 0, and profile 1 by a few ticks), and the residuals of the frames in between cannot see it. We propose to take the residual against the current timeline instead. These notes give the change as specification text, the cause of the second loss of frame in the far reset case, and the figures behind both.

Residual against the current timeline
-------------------------------------

Replace the residual formula in the Frame tracker section (Accepted frames) by:

    ``r`` = ``t`` - ((``instant`` - (``index`` - ``n``) x ``period``) >> 24) - ``offset``   (32-bit, signed)

and add after it:

The subtracted term is the instant of frame ``n`` as the timeline now places it. It equals ``history``\ [``n`` mod 32] when neither ``instant`` nor ``period`` was corrected since that entry was written, which holds in the window and for the first frames after the anchor. Taking it from the history instead would delay every correction by 10 or 11 frames, and the fast gear would then oscillate with growing amplitude. An instant that falls due in the cycle of the frame adds ``period`` to ``instant`` and 1 to ``index``, so the term does not change. ``index`` - ``n`` lies in 1 to 32 for every frame that is neither early nor stale.

``history`` keeps its other uses: the latch strobes and the read counts are unchanged, so the filter engine sees no difference. Only ``trk_residual`` and the corrections outside the window change, and ``trk_residual`` keeps its meaning as the tracker's residual.

The sentence on the gears stays true with the change: the fast gear brings the period within 0.25 ticks of the arrivals by age 64 from a 100 ppm reference offset, and the slow gear has a time constant of about 64 frames.

For the RTL the term is a product of a 6-bit and a 38-bit number, of which only the integer bits are needed. It can be formed in the input stages as the history read is now, because ``instant`` and ``period`` change between a frame's stages and its decision only through an instant, which leaves the term as it was. The model and the co-simulation must take the same formula. Neither has been changed, and the trial below changed only the RTL in a copy of the tree.

Cause of the second loss of frame
---------------------------------

The far reset case (``tests/cases/top/far_reset.txt``) resets image A's core 12 ms after power-up. Image B anchors again on A's new frame 6 and declares loss of frame at 25.882 ms, after 16 outliers on frames 92 to 107. We checked the arrivals first and the tracker second.

- *Arrivals.* ``tb_core +trace`` now logs every frame's stamp. After the reset the stamps of frames 6 to 112 lie on a straight line of 9,374.062 ticks a frame within 2.1 ticks, and before it those of frames 4 to 94 on 9,374.059 within 2.2 ticks. The references are 100 ppm apart, which gives 9,375 x (1 - 100e-6) = 9,374.0625. The modem's latency stays at 300 us, and no frame waits on the link for more than one column (40 ns) after its release. The far end's frames therefore arrive in order at a steady rate, as the specification assumes, and the ramp of the residual is not in the stamps.
- *Tracker.* ``tests/top/tracker_replay.py`` applies the Frame tracker section's rules to the logged stamps, starting from the logged anchor and its kept period. It gives every residual that the bench's tracker reported exactly, on frames 5 to 94 after the first anchor and on frames 7 to 107 after the second, including the 16 outliers and the loss of frame on frame 107.

The loop with the history's delay has a characteristic root outside the unit circle in the fast gear, so the fast gear does not settle but oscillates with a period of 48 to 51 frames and growing amplitude. The slow gear stays stable. The largest roots, with the frame whose instant first takes the correction of frame ``n``:

===================  ========================  ==========================  ==========================
Gear (``a``, ``b``)  correction at ``n`` + 1   correction at ``n`` + 10    correction at ``n`` + 11
===================  ========================  ==========================  ==========================
fast (3, 7)          0.935                     1.012 (x 1.7 in 48 frames)  1.019 (x 2.4 in 48 frames)
slow (6, 13)         0.992                     0.992                       0.991
===================  ========================  ==========================  ==========================

The fast gear tracks only 48 frames, because the 16 stale frames after the anchor count toward ``age``, so the oscillation is cut short at the gear change with the period still swinging. From the reset period of 9,375.0 the bench reaches the gear change (frame 68) with 9,377.16 ticks, 3.1 ticks (330 ppm) off the arrivals, although it started 0.94 ticks off. The slow gear then takes about 200 frames to bring the period back, and the residual runs to about -137 ticks on the way (-95 on frame 93, when the reset cut it short).

At the reset the period was 9,376.954, 2.9 ticks off, and the anchor keeps it. The fast gear amplified the error again, the residual swung through -71 and +119 (frame 58), the gear turned slow with the period at 9,383.35 (9.3 ticks off), and the slow gear could not stop the fall: the residual passed -256 on frame 92 and 16 outliers declared loss of frame.

The replay with other kept periods gives the threshold. An anchor whose kept period is off by 1.8 ticks (190 ppm) or more loses frame again 80 to 170 frames later, and one off by 1.7 ticks reaches 255. After an anchor from the reset period the period is that far off on frames 35 to 38 and 56 to 151 (4.4 to 19 ms), so a new anchor in those spans fails the same way, and the one after it would start further off still. A window freezes the period, so steps that follow an anchor can carry the error beyond that span. The far reset case falls inside it. As far as their event lists show, none of the recovery model's scenarios anchors again within 0.25 s of an earlier anchor, when the period has long settled, which is why the fade meets every bar with the same rule.

Figures
-------

Replay of the bench's stamps from image B, residuals in ticks:

=====================================  ================================  ================================
Run                                    rule of the specification         residual against the timeline
=====================================  ================================  ================================
first anchor, frames 5 to 94           largest 95, still growing         largest 17
period at the gear change (frame 68)   9,377.16                          9,374.31
anchor after the reset, kept period    largest 359, loss of frame at     largest 49, no outlier
9,376.954, frames 7 to 111             frame 107
period at the gear change (frame 70)   9,383.35                          9,374.80
=====================================  ================================  ================================

The replay of other kept periods on stamps at 100 ppm with 0 to 2 ticks of jitter gives the largest residual after an anchor, in ticks, with the frame of a loss counted from the anchor:

===================  =================================  =================================
Kept period error    rule of the specification          residual against the timeline
===================  =================================  =================================
0 (settled)          7                                  3
+0.94 (reset value)  133                                15
+1.7                 243                                27
-1.7                 255                                30
+1.8                 279, loss of frame at frame 168    28
-1.8                 292, loss of frame at frame 143    32
+2.85                354, loss of frame at frame 103    45
+5.9                 545, loss of frame at frame 86     95
===================  =================================  =================================

Other changes were tried in the replay and not taken. Fast gains of ``a`` = 4 and ``b`` = 9 are stable with the delay (largest root 0.961 to 0.969) and keep the residual at 73 ticks for the kept period of +2.85, but settle more slowly. Returning the period to 9,375.0 at every anchor leaves the fast gear unstable, and the first acquisition at 100 ppm already reaches 133 ticks, about half the outlier bound.

RTL trial
---------

In a copy of the tree at the tracker of the commit that reads its history a stage early, we formed the residual from ``instant`` - (``index`` - ``n``)[5:0] x ``period`` in stage 2 in place of the history entry and its bypass, and ran ``tb_core`` on the far reset case with the committed benches:

=======================================  ==================================  ==================================
Image B                                  committed tracker                   trial
=======================================  ==================================  ==================================
largest residual after the first anchor  95                                  17
period at A's reset                      9,376.954                           9,374.316
largest residual after the second        359, 16 outliers                    6, no outlier
anchor
losses of frame                          2 (12.633 and 25.882 ms)            1 (12.633 ms)
far restart verdict                      fail                                pass (restart and loss of frame
                                                                             +0.633 ms, anchor on frame 6
                                                                             +1.258 ms, AIS removed +3.423 ms)
result                                   FAIL, all 16 A-to-B circuits        PASS
=======================================  ==================================  ==================================

The pin-level bench (``tb_top``) with the trial tracker also passes the far reset case: restart and loss of frame +0.638 ms, anchor on frame 6 +1.263 ms, AIS removed +3.428 ms, no slip, and no violation on any of the 32 circuits while armed.

Not run with the trial: the recovery model, the co-simulation, the fade and the directed scenarios, the long case, the out-of-context timing of the product, and a step whose announcing headers are all lost, where the faster loop would follow a latency change sooner.

Other cases
-----------

The long case passes on ``tb_core`` with the committed tracker (88.5 ms, rerun with the trace). Its steps open a window about 30 frames after the first anchor, which freezes the period before the fast gear's swing grows, and every later anchor kept a period within 0.63 ticks of the arrivals:

=====  ===============================  ==================  ==========================
Image  Anchor                           kept period error   largest tracked residual
=====  ===============================  ==================  ==========================
A      1.01 ms, power-up                -0.94 (reset)       27
A      48.62 ms, clock stop             +0.36               2
A      57.89 ms, link loss              +0.34               4
A      63.64 ms, ``mdm_rx`` reset       +0.21               7
A      73.64 ms, its own core reset     -0.94 (reset)       132 by the end of the run
B      1.01 ms, power-up                +0.94 (reset)       26
B      57.84 ms, link loss              -0.63               17
B      74.26 ms, far core reset         -0.59               82
=====  ===============================  ==================  ==========================

So the long case is not exposed as it stands, but only because no anchor falls in a span where the period is far off. A's acquisition after its own reset runs without a step to the end of the run and is still growing at 132 ticks, half the outlier bound, as the replay predicts for the reset period. The short and list mismatch cases end or step before the slow gear's swing peaks. The pin-level long run was not repeated.

The recovery model can show the miss without the benches: a ``far-restart`` scenario with its restart 12 ms after the first anchor, instead of 2 s, should lose frame about 100 frames after the second anchor. That scenario was not run.
