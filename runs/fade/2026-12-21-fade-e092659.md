# Full fade co-simulation with the history read a stage early, 2026-12-21

We ran `make -C tests/recovery fade` in a fresh clone of commit e092659, whose frame tracker reads its history entry in the first input stage and bypasses an instant of the same cycle after the register. The clone built its own model library and Verilator binary and ran `cosim --scenario fade --progress 100000000`. The scenario and its reference run (no steps, one latency) were co-simulated in two threads, and in both every output was compared with the model in every one of the 1,125,000,000 cycles. Nothing differed, and every bar was met.

```
PASS fade-reference: 1125000000 cycles in 5212.5 s (0.22 Mcycle/s)
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
step  2  2 to 3 at 6.6010 s, latency 400 to 700 us: phase move 0.082 UI (circuit 4)
step 13  1 to 0 at 9.9012 s, latency 1000 to 0 us: phase move 0.082 UI (circuit 12)
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
link  120011 far frames, 116010 sent, 0 lost by the radio, 4001 dropped at link loss, 0 fills, 1 loss of frame
anchor at 12.000588 s on frame 91916
verdict PASS
PASS fade: 1125000000 cycles in 5268.4 s (0.21 Mcycle/s)
1 passed, 0 failed
```

The wall time was 88 min 49 s, build included (17:16:26 to 18:45:15 UTC, 10,412 s of user time). The machine carried a load of 16 to 33 on 15 cores from other work at the times we looked.

The change only moves where the history entry is registered, so every output of the unit is meant to stay as it was. Every per-circuit line (data bits, errors, fill bits, events and the settled error in the three windows), every bar, step and link line of both runs is identical to the log of the run of e06d114.

## Against the last full run

| Figure | e06d114 | e092659 |
|---|---|---|
| cycles compared, fade and reference | 2 x 1,125,000,000 | 2 x 1,125,000,000 |
| mismatches | 0 | 0 |
| slips, bit errors, disruptions | 0 | 0 |
| worst settled error | 0.057 ppm | 0.057 ppm |
| worst phase move per step | 0.082 UI | 0.082 UI |
| slip-free service after the link returns | 2.80 ms | 2.80 ms |
| wall time | 107 min 57 s | 88 min 49 s |

## What was not run or checked

- The fade cannot show that the new bypass is right, because it never has a frame leave the first stage in the cycle of an instant that writes the frame's entry. The directed cases do not reach it either. A probe case that does (frame 1045 of the stream of `probe-instant-hit` one cycle later, and frame 1016 likewise) was run outside the suite: it passes on e092659 and stops a copy without the bypass at `trk_residual` 210,936 against the model's -89,064. It is not yet among the directed cases.
- The loop-error bar across lost frames is not checked by this scenario, which loses no radio frame.
- Line coverage was not taken in this run.
- The scenarios `mode-hold` and `far-restart` reach the co-simulation only through the directed cases of the same names, which passed in the short run of the same RTL.
