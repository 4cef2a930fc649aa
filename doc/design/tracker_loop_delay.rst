Frame tracker loop delay
========================

The tracker's timeline is a second-order loop: each tracked residual moves the next instant by ``r`` >> ``a`` and the period by ``r`` >> ``b``, and the specification sizes the gears for a loop without delay. The residual of frame ``n`` was first taken against ``history``\ [``n`` mod 32], which was written when the instant of ``n`` fell due, about nine and a half frames before the frame arrives. A correction made by frame ``n`` therefore first reached the instant of frame ``n`` + 10, or ``n`` + 11 when the frame takes longer on the link than the half frame of lead (profile 0, and profile 1 by a few ticks), and the residuals of the frames in between could not see it. This delay made the fast gear unstable and caused the second loss of frame in the far reset case.

The residual is now taken against the current timeline, in the specification, the recovery model and the RTL. These notes give the rule, the cause it removes, the RTL form, and the figures measured with it.

Residual against the current timeline
-------------------------------------

The Frame tracker section (Accepted frames) gives the residual as

    ``r`` = ``t`` - ((``instant`` - (``index`` - ``n``) x ``period``) >> 24) - ``offset``   (32-bit, signed)

The subtracted term is the instant of frame ``n`` as the timeline now places it. It equals the old history entry when neither ``instant`` nor ``period`` was corrected since that entry was written, which holds in the window and for the first frames after the anchor. An instant that falls due in the cycle of the frame adds ``period`` to ``instant`` and 1 to ``index``, so the term does not change. ``index`` - ``n`` lies in 1 to 32 for every frame that is neither early nor stale.

Nothing reads ``history`` any more. The latch strobes and the read counts are unchanged, so the filter engine sees no difference, and only ``trk_residual`` and the corrections outside the window change. With the change the fast gear brings the period within 0.25 ticks of the arrivals by age 64 from a 100 ppm reference offset, and the slow gear keeps its time constant of about 64 frames.

Cause of the second loss of frame
---------------------------------

The far reset case (``tests/cases/top/far_reset.txt``) resets image A's core 12 ms after power-up. With the history rule, image B anchored again on A's new frame 6 and declared loss of frame at 25.882 ms, after 16 outliers on frames 92 to 107. We checked the arrivals first and the tracker second.

- *Arrivals.* ``tb_core +trace`` logs every frame's stamp. After the reset the stamps of frames 6 to 112 lie on a straight line of 9,374.062 ticks a frame within 2.1 ticks, and before it those of frames 4 to 94 on 9,374.059 within 2.2 ticks. The references are 100 ppm apart, which gives 9,375 x (1 - 100e-6) = 9,374.0625. The modem's latency stays at 300 us, and no frame waits on the link for more than one column (40 ns) after its release. The far end's frames therefore arrive in order at a steady rate, as the specification assumes.
- *Tracker.* ``tests/top/tracker_replay.py`` applies the tracker's rules to the logged stamps, starting from the logged anchor and its kept period. With the history rule it gives every residual that the bench's tracker reported exactly, on frames 5 to 94 after the first anchor and on frames 7 to 107 after the second, including the 16 outliers and the loss of frame on frame 107.

The loop with the history's delay has a characteristic root outside the unit circle in the fast gear, so the fast gear oscillates with a period of 48 to 51 frames and growing amplitude. The slow gear stays stable. The largest roots, with the frame whose instant first takes the correction of frame ``n``:

===================  ========================  ==========================  ==========================
Gear (``a``, ``b``)  correction at ``n`` + 1   correction at ``n`` + 10    correction at ``n`` + 11
===================  ========================  ==========================  ==========================
fast (3, 7)          0.935                     1.012 (x 1.7 in 48 frames)  1.019 (x 2.4 in 48 frames)
slow (6, 13)         0.992                     0.992                       0.991
===================  ========================  ==========================  ==========================

The fast gear tracks only 48 frames, because the 16 stale frames after the anchor count toward ``age``, so the oscillation was cut short at the gear change with the period still swinging. From the reset period of 9,375.0 the bench reached the gear change (frame 68) with 9,377.16 ticks, 3.1 ticks (330 ppm) off the arrivals. The slow gear then takes about 200 frames to bring the period back, and the residual ran to about -137 ticks on the way. At A's reset the period was 9,376.954, 2.9 ticks off, and the anchor kept it. The fast gear amplified the error again, the gear turned slow with the period at 9,383.35, the residual passed -256 on frame 92 and 16 outliers declared loss of frame.

An anchor whose kept period is off by 1.8 ticks (190 ppm) or more lost frame again 80 to 170 frames later, and after an anchor from the reset period the period was that far off on frames 35 to 38 and 56 to 151 (4.4 to 19 ms). None of the model's scenarios anchored again within 0.25 s of an earlier anchor, which is why the fade met every bar with the history rule.

Replay of the bench's stamps from image B, residuals in ticks:

=====================================  ================================  ================================
Run                                    history rule                      residual against the timeline
=====================================  ================================  ================================
first anchor, frames 5 to 94           largest 95, still growing         largest 17
period at the gear change (frame 68)   9,377.16                          9,374.31
anchor after the reset, kept period    largest 359, loss of frame at     largest 49, no outlier
9,376.954, frames 7 to 111             frame 107
period at the gear change (frame 70)   9,383.35                          9,374.80
=====================================  ================================  ================================

The replay of other kept periods on stamps at 100 ppm with 0 to 2 ticks of jitter gives the largest residual after an anchor, in ticks, with the frame of a loss counted from the anchor:

===================  =================================  =================================
Kept period error    history rule                       residual against the timeline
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

Two other changes were tried in the replay and not taken. Fast gains of ``a`` = 4 and ``b`` = 9 are stable with the delay (largest root 0.961 to 0.969) and keep the residual at 73 ticks for the kept period of +2.85, but settle more slowly. Returning the period to 9,375.0 at every anchor leaves the fast gear unstable, and the first acquisition at 100 ppm already reaches 133 ticks.

RTL
---

The term is formed in the tracker's first input stage, from ``instant``, ``index`` and ``period`` of one cycle, so the stage that forms ``r`` keeps one addition and the decision stage is unchanged. The note Recovery channel RTL gives the stages.

- ``behind`` = (``index`` - ``n``) mod 64 selects, digit by radix-4 digit, 0, 1, 2 or 3 times ``period``. ``period_three`` is registered a cycle after ``period``, which is exact because ``period`` changes only at a frame's decision and frames are at least 195 cycles apart.
- The three multiples and ``~instant[23:0]`` are added, and only the integer bits of the sum (21 bits) are registered. The complement carries the borrow of the fraction, so the term is ``instant[55:24]`` less that integer part, exactly.
- ``instant[55:24]`` is subtracted from the stamp in the same stage, beside ``offset``, ``last_r`` and ``sum``.
- An instant in the first or second stage leaves the term as it was, so ``behind`` lies in 0 to 32 for every frame used at its decision and needs no second outcome. The history RAM, its read register and both bypasses are gone.

Out of context on seed 1 the recovery channel reaches 125.1 MHz on grade 8 (113.9 MHz before) and 109.9 MHz on grade 7 (107.4 MHz before). Over seeds 1 to 3 it reaches 114.8 to 125.1 MHz on grade 8 and 102.2 to 109.9 MHz on grade 7, against 113.9 to 126.3 and 104.3 to 107.4 MHz before. On grade 7 the worst path is now the new one, from ``index`` through ``behind``, a multiple's selection and the adder into ``placed`` (3.08 ns logic, 6.02 ns routing). Synthesis gives 8,582 LUT4 (501 more), 2,527 CCU2C (8 more), 9,109 flip-flops (16 fewer) and 16 DPR16X4 (16 fewer). The run record of the recovery channel's timing has the reports.

Model
-----

The model takes the same formula. Its option ``old_residual`` (``fade --old-residual``) takes the residual against ``history`` again, and the model keeps ``history`` only for it. The scenario ``far-reset`` restarts the far end at 12 ms and again at 24 ms, counting from 0 each time, so each anchor after a restart keeps a period that the fast gear has not yet pulled in.

=========================================  ==========================  ==========================
``far-reset`` (0.25 s)                     history rule                residual against the timeline
=========================================  ==========================  ==========================
losses of frame outside the restarts       19                          0
largest tracked residual, first anchor     60                          17
after the restart at 12 ms                 109                         4
after the restart at 24 ms                 314                         2
=========================================  ==========================  ==========================

A single restart at 5 to 24 ms never lost frame in the model with the history rule (largest residual 199, at 8 ms), because the model's first acquisition peaks at 87 ticks against the bench's 95 and leaves the period less far off. Two restarts, at ``T`` and 2\ ``T`` for ``T`` from 8 to 14 ms, lost frame every time, at either sign of the 100 ppm offset, and never with the new rule (largest residual 17). ``make -C model test`` now holds ``far-reset`` to no loss of frame outside link loss and requires the same bar to fail with ``--old-residual``.

Every named scenario meets the same bars as before. The first acquisition in every scenario now peaks at 15 to 17 ticks, and every later anchor at 2 to 5. The figures that moved, besides circuit bit counts by one bit:

- ``far-restart``: the fall's phase move 0.041 to 0.027 UI (the rise stays at 0.055 UI).
- ``lost-frame``: the loop error before the three lost frames 253 to 255 (limit 512), the largest move unchanged at 255.
- ``mode-hold`` and ``mode-while-locked``: the settled error of a few circuits moved by up to 0.19 ppm, worst 0.211 ppm as before.

Verification
------------

- The directed case ``residual-timeline`` puts 256 ticks on frame 1023, which moves ``instant`` by 32 ticks and ``period`` by 2, and expects ``r`` = -14 on frame 1024 and -15 on frame 1025, worked out by hand from the formula. The RTL and model before the change report 0 on frame 1024 and miss both expectations. The RTL before the change against the new model stops at frame 1024 (``trk_residual`` 0 against -14), and in the short fade at ``trk_residual`` -16 against -15.
- ``probe-instant-stage`` has a frame leave the first stage in the cycle of its own instant, the one cycle in which ``behind`` is 0. A copy that takes ``index`` after that instant with ``instant`` before it stops at ``trk_residual`` -79,689 against -89,064. A copy with 2 x ``period`` replaced by ``period`` fails ``residual-timeline``. Both copies are plants of ``make -C tests/recovery selftest``.
- The short co-simulation passes with 33 directed cases and the short fade, and ``far-reset`` passes in the co-simulation too (18.75 million cycles, ``make -C tests/recovery named``). The RTL before the change against the new model stops in ``far-reset`` at ``trk_residual`` -18 against -17.
- The far reset case passes on both benches, with one loss of frame on image B, at the restart, and no violation on any of the 32 circuits:

  ===========  =========================  ==================  ============
  Bench        restart and loss of frame  anchor on frame 6   AIS removed
  ===========  =========================  ==================  ============
  ``tb_core``  +0.633 ms                  +1.258 ms           +3.423 ms
  ``tb_top``   +0.638 ms                  +1.263 ms           +3.428 ms
  ===========  =========================  ==================  ============

  Both were listed misses with the history rule, and both are now off the list. With the history rule ``tb_core`` fails the case again with two losses of frame on image B and about 3,830 violations on every A-to-B circuit from 25.88 ms.
- The full fade (``make fade``) passes: 2 x 1,125 million cycles with no mismatch, worst settled error 0.070 ppm, worst phase move 0.082 UI and service 2.80 ms after the link returns (run record "Full fade co-simulation with the residual against the current timeline, 2026-12-21"). The worst settled error was 0.057 ppm with the history rule.

Not run: the far reset case with a restart that falls in a step's window, the long case on either bench, and a step whose announcing headers are all lost, where the faster loop would follow a latency change sooner. The tracker alone was not timed out of context, and the whole design was not placed and routed with the change.
