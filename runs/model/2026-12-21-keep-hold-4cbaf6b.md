# Model runs with the anchor's keep bound and the device's mode hold, 2026-12-21

The tracker now keeps the known switch `S` at the anchor only when -32 < `n` - `S` < 32 (commit e06d114), and the device holds a circuit disabled for 3 ms when its mode is written while it is enabled, in the register bank and not in the recovery channel. We added the rule and a unit check to the recovery model, two scenarios and the runner options `--old-keep` and `--no-mode-hold`, and ran everything at commit 4cbaf6b, built with `make -C model` (g++ 12, `-std=c++17 -O2`), from a copy of the commit's files.

The host carried a load of 29 to 34 on 15 cores. `make -C model -j5 test fade-short` took 7 min 25 s, and `make -C model -j8 directed` 3 min 12 s with seven of its reports left by the test run. The scenarios took 70 to 220 s each.

## Keep bound

The earlier rule kept `S` whenever `n` - `S` < 32. A far end that restarts counts from a lower number, so the anchor on its new count lies far below `S`. `S` was kept, every later announcement failed `switch_frame` - `S` > 0, and no window opened at any later step. `ModelOptions::old_keep` puts the earlier rule back.

The unit checks anchor 31 and 32 frames before a known `S` after a link loss and read the code of frame `S` - 10:

```
pass  an anchor 31 frames before S keeps it: anchors on 1000 1069, frame S - 10 code 1
pass  an anchor 32 frames before S forgets it: anchors on 1000 1068, frame S - 10 code 0
PASS: 0 failed
```

A copy of the model with the lower bound removed fails the second line (`frame S - 10 code 1`).

`far-restart` restarts the far end at 1.999 s, while a step to profile 1 is announced, and numbers its frames from 100. The step is abandoned. Profile 1 has 3 us of modem latency in this scenario, so the steps at 3.0 and 3.5 s move the arrivals by 225 ticks each way, well inside the outlier bound.

```
far   restart at 1.998775 s, counting from 100
bar  far restart at 1.999 s to slip-free service within 0.040 s: worst 3.40 ms: pass
step  0  0 to 1: abandoned at a far restart, not measured
step  1  0 to 1 at 3.0004 s, latency 0 to 3 us: phase move 0.055 UI (circuit 0)
step  2  1 to 0 at 3.5003 s, latency 3 to 0 us: phase move 0.041 UI (circuit 2)
pulse at 1.999338 s
anchor at 1.999963 s on frame 106
verdict PASS
```

| `far-restart` | `--old-keep` | keep bound |
|---|---|---|
| phase move at the rise | 6.936 UI | 0.055 UI |
| phase move at the fall | 6.799 UI | 0.041 UI |
| loss of frame | 1, at the restart pulse | 1, at the restart pulse |
| service after the restart | 3.40 ms | 3.40 ms |
| other bars | pass | pass |

## Mode hold

`mode-hold` writes DS1 to circuit 10 (E1 source at +17.3 ppm, far line following at the next far frame) at 2.5 s while every loop is locked. The register bank drives the new mode and a low enable in the same cycle and the enable high 3 ms later. Circuit 10 is judged on every bar, and its AIS from the change until 2 ms after the enable returns is not counted as a disruption.

```
host  circuit 10 set to DS1 at 2.500000 s while enabled, held disabled for 3.0 ms
bar  no slip, stale start or AIS in service: 0 events: pass
bar  output contiguous from every AIS removal: 0 events in all: pass
bar  settled within 1.0 ppm of the source: worst 0.211 ppm: pass
integral circuit 10: largest |I| >>> 16 after its mode change 17.8 ppm of DS1
bar  integrator within 100 ppm after a mode change: worst 17.8 ppm (circuit 10): pass
verdict PASS
```

| circuit 10 | `--no-mode-hold` | with the hold |
|---|---|---|
| largest \|`I`\| >>> 16 after the change | 370.6 ppm | 17.8 ppm |
| settled error, 2.0 to 2.5 s | -0.073 ppm | -0.073 ppm |
| settled error, 4.0 to 5.0 s | -43.430 ppm | +0.114 ppm |
| slips and disruptions | 0 | 0 |

`make -C model test` now checks both pairs:

```
pass  mode-hold: bar  integrator within 100 ppm after a mode change: worst 17.8 ppm (circuit 10): pass
pass  --no-mode-hold_mode-hold: bar  integrator within 100 ppm after a mode change: worst 370.6 ppm (circuit 10): FAIL
pass  mode-hold: bar  settled within 1.0 ppm of the source: worst 0.211 ppm: pass
pass  --no-mode-hold_mode-hold: bar  settled within 1.0 ppm of the source: worst 43.430 ppm: FAIL
pass  far-restart: bar  phase move at most 1.0 UI per step: worst 0.055 UI: pass
pass  --old-keep_far-restart: bar  phase move at most 1.0 UI per step: worst 6.936 UI: FAIL
```

## Other scenarios

`fade-short` and the ten directed scenarios of the previous records give the same reports as the scenario code of e06d114, apart from the runtime line, and every directed scenario passes. We built the runner of e06d114 from a copy for the comparison. The scenario code now numbers frames through the far restarts, abandons steps at a restart and treats a restart as a link loss for the bars, none of which a scenario without a restart reaches.

## What was not run

- The restart watch runs only in scenarios with a far restart. A link loss of more than 32 frames raises the watch in the demapper of the circuit path as well, which would clear the hunt's run once more after the return, and no scenario here models that.
- A step of 1 ms after a far restart, a restart during a link loss or in hunt, and a mode change from DS1 to E1, during a link loss or while a step is pending were not scripted.
- The full fade with the model alone was not run on this commit. The co-simulated full fade on e06d114 has its own run record.
