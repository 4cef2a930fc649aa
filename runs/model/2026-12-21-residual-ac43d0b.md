# Model runs with the residual against the current timeline, 2026-12-21

The tracker now takes the residual of frame `n` against `(instant - (index - n) x period) >> 24`, the instant of `n` as the timeline places it, in place of `history[n mod 32]` (commit ac43d0b). We changed the model's rule, added the runner option `--old-residual` (`ModelOptions::old_residual`, the history rule), the scenario `far-reset` and the largest tracked residual after each anchor on the report's anchor lines, and ran everything at ac43d0b with `make -C model` (g++ 12, `-std=c++17 -O2`). The same commit before the change (2184c70) was run in a clone for the comparison.

`make -C model -j5 test fade-short` took 4 min 53 s at a load of about 4, and `make -C model -j8 directed` 1 min 36 s. The commit before took 6 min 22 s for both at a load near 30.

## Far reset

`far-reset` restarts the far end at 12 ms and again at 24 ms, counting from 0 each time, with the far reference 100 ppm off. The first anchor is at 0.8 ms, so each restart comes while the fast gear is still pulling the period in, and each anchor after it keeps a period that is off.

```
scenario far-reset: 0.250 s, 18750000 cycles
bar  no loss of frame outside link loss: 0: pass
bar  far restart at 0.012 s to slip-free service within 0.040 s: worst 3.37 ms: pass
bar  far restart at 0.024 s to slip-free service within 0.040 s: worst 3.37 ms: pass
anchor at 0.000788 s on frame 4, largest tracked residual 17
anchor at 0.013161 s on frame 6, largest tracked residual 4
anchor at 0.025160 s on frame 6, largest tracked residual 2
verdict PASS
```

With `--old-residual` the same scenario loses frame 19 times outside the restarts. The residual grows from anchor to anchor (60, 109, 314, 401 ticks), and every later anchor falls in a swing that has not settled:

```
scenario far-reset: 0.250 s, 18750000 cycles, old residual rule
bar  no loss of frame outside link loss: 19: FAIL
anchor at 0.025160 s on frame 6, largest tracked residual 314
anchor at 0.040659 s on frame 130, largest tracked residual 401
```

`make -C model test` requires the bar to pass on `far-reset` and to fail with `--old-residual`, and both hold. A sweep outside the suite (a program linked with the model library, not committed) put one restart at 4 to 24 ms in steps of 1 ms at +100 ppm, and one restart at `T` or two at `T` and 2`T` for `T` from 6 to 20 ms in steps of 0.5 ms at +100 and -100 ppm. With the history rule a single restart never lost frame, its largest residual 199 ticks at 8 ms, and two restarts lost frame for every `T` from 8 to 14 ms. With the new rule no run lost frame, and the largest residual after any anchor was 17. A single restart at 4 ms fails under both rules for another reason, given below.

## Named scenarios

Every named scenario meets the same bars with the same worst figures as before the change. The first acquisition's largest tracked residual is now 15 to 17 ticks in every scenario, and 2 to 5 after every later anchor.

| Scenario | Bar figure | 2184c70 | ac43d0b |
|---|---|---|---|
| `latency-fall`, `step-pair`, `far-restart` | worst phase move | 0.055 UI | 0.055 UI |
| `far-restart` | phase move at the fall | 0.041 UI | 0.027 UI |
| `lost-frame` | loop error across 3 lost frames | 255 (253 before) | 255 (255 before) |
| `ds1-after-reset`, `mode-while-locked` | worst settled error | 0.189 ppm | 0.189 ppm |
| `mode-hold` | worst settled error, integrator | 0.211 ppm, 17.8 ppm | 0.211 ppm, 17.8 ppm |
| `fade` | worst settled error | 0.057 ppm | 0.070 ppm |
| `fade` | worst phase move | 0.082 UI | 0.082 UI |

Besides these, a circuit's bit count moves by one bit in six scenarios and three planted runs, and the settled error of circuits 11 and 13 in `mode-hold` and of circuits 0, 11 and 13 in `mode-while-locked` moves by 0.01 to 0.19 ppm, none of them the worst. The timeline takes a correction one frame later instead of ten, so the instants after the first anchor differ by a fraction of a tick, and the read counts are sampled at slightly different moments. No bar was changed, and the planted checks fail as before with figures within a few units of the earlier ones.

## What failed or went unchecked

- A far end that restarts within 32 frames of its own first frame is not seen as a restart. In the sweep, a restart at 4 ms (far frame 32) raised no restart pulse, the far end's new frames were taken as in sequence, and every circuit lost one frame of bits without AIS (16 discontinuities, bar "output contiguous" failed), under the history rule and the new one alike. The demapper's restart watch needs a jump of more than 32 frames, so this is a limit of the specification's rule and not of the tracker.
- `far-reset` is co-simulated only by `make -C tests/recovery named`, not by CI. It passed there on ac43d0b's RTL (18.75 million cycles in 68 s, no mismatch), and the RTL before the change stops at `trk_residual` -18 against -17.
- The replay's figures of the far reset case (largest residual 49 after the second anchor) come from the bench's stamps and were not repeated with the model, whose restart keeps the far end's frame phase.
