# Full fade co-simulation with the residual against the current timeline, 2026-12-21

We ran `make fade` from the top Makefile in a fresh clone of commit ac43d0b, whose frame tracker takes each residual against the instant of the frame as the timeline now places it, `(instant - (index - n) x period) >> 24`, in the specification, the model and the RTL. The target runs the model's tests and planted checks, its directed scenarios and its full fade, then `make -C tests/recovery fade selftest coverage-short`. The clone built its own model library and Verilator binary. The co-simulated scenario and its reference run (no steps, one latency) ran in two threads, and in both every output was compared with the model in every one of the 1,125,000,000 cycles. Nothing differed, and every bar was met.

```
PASS fade-reference: 1125000000 cycles in 4539.5 s (0.25 Mcycle/s)
bar  settled within 1.0 ppm of the source: worst 0.070 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
step  8  6 to 5 at 8.4012 s, latency 300 to 900 us: phase move 0.082 UI (circuit 5)
step 13  1 to 0 at 9.9012 s, latency 1000 to 0 us: phase move 0.082 UI (circuit 12)
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
link  120011 far frames, 116010 sent, 0 lost by the radio, 4001 dropped at link loss, 0 fills, 1 loss of frame
anchor at 0.000788 s on frame 4294963204, largest tracked residual 16
anchor at 12.000588 s on frame 91916, largest tracked residual 3
verdict PASS
PASS fade: 1125000000 cycles in 4505.0 s (0.25 Mcycle/s)
```

The model's part passed as well: `make -C model -j5 test` with every planted check caught, among them the new scenario `far-reset` (no loss of frame outside link loss with this rule, 19 with `--old-residual`), the 13 directed scenarios with verdict PASS, and the model's own fade with the same figures as the co-simulation. The selftest caught every plant. The commit's selftest did not yet have the two plants of the residual's term, which were added in 8187dd2 and run on their own (both caught).

The whole make took 93 min 15 s of wall time and exited with status 0 (20:15:16 to 21:48:31 UTC, 168 min of user time). The machine carried a load of 7 to 39 on 15 cores from other work at the times we looked. The line coverage of the short runs, taken by the same make, is 638 of 653 lines (97.7%), with 239 of 243 in the frame tracker.

```
33 passed, 0 failed
frame_tracker.sv               239 of   243 lines   98.4%
total                          638 of   653 lines   97.7%
```

## Against the run before the change

The reports are not meant to be identical this time, because the residual changed. The model's own fade of the commit before the change (2184c70, model and rules as in e092659) and of ac43d0b differ in these lines only:

| Figure | e092659 | ac43d0b |
|---|---|---|
| cycles compared, fade and reference | 2 x 1,125,000,000 | 2 x 1,125,000,000 |
| mismatches | 0 | 0 |
| slips, bit errors, disruptions | 0 | 0 |
| worst settled error | 0.057 ppm | 0.070 ppm (circuit 5, 14 to 15 s) |
| circuit 5, 14 to 15 s | -0.004 ppm | -0.070 ppm |
| circuit 8, 5 to 6 s | -0.023 ppm | -0.010 ppm |
| circuit 11, 5 to 6 s and 10.5 to 11.5 s | +0.049, -0.016 ppm | -0.002, -0.002 ppm |
| phase move, step 2 | 0.082 UI | 0.055 UI |
| phase move, step 8 | 0.055 UI | 0.082 UI |
| worst phase move per step | 0.082 UI | 0.082 UI |
| slip-free service after the link returns | 2.80 ms | 2.80 ms |
| largest tracked residual, first anchor | not reported | 16 |

Every other per-circuit line, bar, step and link line is the same. The timeline now takes a correction at the next frame, so the instants after the first anchor differ by a fraction of a tick, and each loop samples its read count at slightly different moments. The settled error of circuit 5 is measured while its source drifts at 0.1 ppm/s and the loop's lag is part of the figure, and 0.070 ppm is 7% of the bar. The phase moves come in steps of about 0.014 UI, and the worst stays at 0.082 UI.

## What was not run or checked

- The fade anchors only twice, at power-up and when the link returns at 12 s, long after the period has settled, so it never anchors while the period is off. The far reset case and the model's scenario `far-reset` cover that, and neither is part of this run.
- The loop-error bar across lost frames is not checked by this scenario, which loses no radio frame.
- Line coverage of the full fade was not taken.
- The scenarios `mode-hold` and `far-restart` reach the co-simulation only through the directed cases of the same names, and `far-reset` through `make -C tests/recovery named`, where it passed on its own (18.75 million cycles, no mismatch, every bar met).
