# Full fade co-simulation, 2026-12-21

We ran the full `fade` scenario through the Verilator co-simulation at commit d40b124 (recovery RTL of 014b1a4, recovery model of bfd732b), from a `git archive` copy of that commit. The command was `build/tests_recovery/cosim --scenario fade --progress 100000000`, which is what `make -C tests/recovery fade` runs. The scenario and its reference run (no steps, one latency) were each co-simulated, in two threads, and both RTL and model were compared in every one of the 1,125,000,000 cycles of each run. Nothing differed, and every bar of the scenario was met.

```
verdict PASS
PASS fade-reference: 1125000000 cycles in 5649.3 s (0.20 Mcycle/s)
verdict PASS
PASS fade: 1125000000 cycles in 5665.9 s (0.20 Mcycle/s)
1 passed, 0 failed
```

The wall time was 1 h 34 min 26 s (9,955 s of user time over the two threads, 224 MB resident) on a shared machine whose load stayed between 16 and 29 on 15 cores. The same scenario with the model alone took 7 min 26 s in the same harness.

## Per circuit

The sinks saw the RTL's TDATA and TCLK. Slips are the model's slip counter, which counts underruns and overruns together, and service events are disruptions after the service limit. The settled error is given for the three settling windows of the scenario.

| Circuit | Mode | Source | Bit errors | Slips | Start-up, loss, service events | Settled error (ppm) | Worst phase move (UI) |
|---|---|---|---|---|---|---|---|
| 0 | E1 | +50.0 | 0 | 0 | 0, 0, 0 | -0.002, -0.016, +0.016 | 0.055 |
| 1 | E1 | -50.0 | 0 | 0 | 0, 0, 0 | -0.007, -0.007, +0.008 | 0.055 |
| 2 | DS1 | +32.0 | 0 | 0 | 0, 0, 0 | +0.005, -0.012, +0.005 | 0.041 |
| 3 | DS1 | -32.0 | 0 | 0 | 0, 0, 0 | +0.003, -0.010, +0.003 | 0.041 |
| 4 | E1 | +50.0, -0.10/s | 0 | 0 | 0, 0, 0 | +0.001, +0.009, -0.006 | 0.082 |
| 5 | E1 | -50.0, +0.10/s | 0 | 0 | 0, 0, 0 | -0.010, +0.001, -0.057 | 0.055 |
| 6 | DS1 | +32.0, -0.05/s | 0 | 0 | 0, 0, 0 | +0.026, -0.009, -0.004 | 0.041 |
| 7 | DS1 | -32.0, +0.05/s | 0 | 0 | 0, 0, 0 | -0.031, -0.014, +0.012 | 0.041 |
| 8 | E1 | 0.0 | 0 | 0 | 0, 0, 0 | +0.003, -0.010, +0.043 | 0.055 |
| 9 | DS1 | 0.0 | 0 | 0 | 0, 0, 0 | +0.003, -0.011, +0.056 | 0.021 |
| 10 | E1 | +17.3 | 0 | 0 | 0, 0, 0 | -0.006, -0.006, +0.020 | 0.055 |
| 11 | DS1 | -11.1 | 0 | 0 | 0, 0, 0 | -0.002, -0.002, +0.009 | 0.041 |
| 12 | E1 | -20.0, +0.08/s | 0 | 0 | 0, 0, 0 | +0.006, -0.007, -0.007 | 0.082 |
| 13 | DS1 | +10.0, -0.08/s | 0 | 0 | 0, 0, 0 | -0.037, +0.003, +0.043 | 0.041 |
| 14 | E1 | +50.0 | 0 | 0 | 0, 0, 0 | -0.002, -0.016, +0.016 | 0.055 |
| 15 | DS1 | -32.0 | 0 | 0 | 0, 0, 0 | +0.003, -0.010, +0.017 | 0.041 |

No circuit overran or underran, and no output bit differed from the bit written to the buffer. The worst step was 0.082 UI (steps 2 and 13), against 1 UI. After the link loss from 11.5 to 12.0 s, every circuit was back in slip-free service 2.30 ms after the link returned, against 2 s.

```
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.30 ms: pass
step  2  2 to 3 at 6.6010 s, latency 400 to 700 us: phase move 0.082 UI (circuit 4)
step 13  1 to 0 at 9.9012 s, latency 1000 to 0 us: phase move 0.082 UI (circuit 12)
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
link  120011 far frames, 116010 sent, 0 lost by the radio, 4001 dropped at link loss, 0 fills, 1 loss of frame
```

The figures are the model's own figures for the same commit, to the last digit, as they must be when the two agree in every cycle.

## Second run on the hunt rule

We ran the fade again with `make -C tests/recovery coverage-fade` at commit cf2a26b (recovery RTL of 13b4370, model of 4761c7b), which has the hunt for four steady arrivals before the anchor and the window opening at the anchor. This build is instrumented for line coverage. Again every cycle of the fade and of its reference matched and every bar was met.

```
PASS fade-reference: 1125000000 cycles in 4291.1 s (0.26 Mcycle/s)
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
step 12  2 to 1 at 9.6013 s, latency 400 to 1000 us: phase move 0.041 UI (circuit 2)
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
verdict PASS
PASS fade: 1125000000 cycles in 4282.8 s (0.26 Mcycle/s)
```

| Figure | d40b124 | cf2a26b |
|---|---|---|
| cycles compared, fade and reference | 2 x 1,125,000,000 | 2 x 1,125,000,000 |
| mismatches | 0 | 0 |
| slips, bit errors, service events | 0 | 0 |
| worst settled error | 0.057 ppm | 0.057 ppm |
| worst phase move per step | 0.082 UI | 0.082 UI |
| slip-free service after the link returns | 2.30 ms | 2.80 ms |
| wall time | 1 h 34 min (plain build) | 1 h 12 min (coverage build, lighter load) |
| line coverage of `rtl/recovery` | not taken | 552 of 580 lines, 95.2% |

The later return of service is the hunt's four steady arrivals (0.5 ms) before the anchor. Step 12 moved circuit 2 by 0.041 UI instead of circuit 8 by 0.055 UI, and the per-circuit worst moves are unchanged.

## What failed or went unchecked

- Nothing failed in either run.
- Neither commit has the specification's three input stages, which came with 4e50f72. The fade has not been co-simulated on an RTL with them. The stages are checked by the directed cases and `fade-short` (see the recovery test plan).
- The loop-error bar across lost frames is not checked by this scenario, which loses no radio frame.
- Line coverage of the first run was not taken. A coverage build was started on d40b124 and stopped at about 15% to free the machine for the run on cf2a26b.

## Third run, with the input stages

We ran `make -C tests/recovery fade` again from a clean clone of commit 846ff7a (recovery RTL of 4e50f72, with the three input stages, the window opening at the anchor and the hold passes in cycle 3 and on mode changes in hunt; model of 2dfe485). Both runs, 1,125,000,000 cycles each, matched in every cycle, and every bar was met. The wall time was 90 min 21 s.

```
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
verdict PASS
PASS fade: 1125000000 cycles in 5204.1 s (0.22 Mcycle/s)
```

The RTL changed after 846ff7a only in the form of the buffers' power-up loop and one tracker comment (commit aefe819), and the short co-simulation passes on the later commit e1b6422 (30 of 30). The full fade was not run again on it.
