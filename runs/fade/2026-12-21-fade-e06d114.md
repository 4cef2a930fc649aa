# Full fade co-simulation with the keep bound, 2026-12-21

We ran `make -C tests/recovery fade` from a clean `git archive` copy of commit e06d114, whose tracker keeps the known switch at the anchor only when -32 < `n` - `S` < 32, in RTL and model alike. The copy built its own model library and Verilator binary and ran `cosim --scenario fade --progress 100000000`. The scenario and its reference run (no steps, one latency) were co-simulated in two threads, and in both every output was compared with the model in every one of the 1,125,000,000 cycles. Nothing differed, and every bar was met.

```
PASS fade-reference: 1125000000 cycles in 6443.4 s (0.17 Mcycle/s)
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
step  2  2 to 3 at 6.6010 s, latency 400 to 700 us: phase move 0.082 UI (circuit 4)
step 13  1 to 0 at 9.9012 s, latency 1000 to 0 us: phase move 0.082 UI (circuit 12)
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
link  120011 far frames, 116010 sent, 0 lost by the radio, 4001 dropped at link loss, 0 fills, 1 loss of frame
anchor at 12.000588 s on frame 91916
verdict PASS
PASS fade: 1125000000 cycles in 6431.2 s (0.17 Mcycle/s)
1 passed, 0 failed
```

The wall time was 1 h 47 min 57 s, build included (11,019 s of user time, 170% of a core, 316 MB resident). The machine carried a load of 19 to 74 on 15 cores from other work meanwhile, and the run slowed to 0.08 million cycles a second at the worst of it.

The fade has no far restart, so the keep bound cannot change it. The model alone at commit 4cbaf6b, which adds the far restart and the mode hold to the scenario code, gives the same report line for line apart from the runtime (541 s with the reference thread).

## Per circuit

Slips are the model's slip counter, and the events are the sinks' disruptions at start-up, at the link loss and in service. The settled error is given for the three windows (5 to 6, 10.5 to 11.5 and 14 to 15 s).

| Circuit | Mode | Source (ppm) | Bit errors | Slips | Events | Settled error (ppm) | Worst phase move (UI) |
|---|---|---|---|---|---|---|---|
| 0 | E1 | +50.0 | 0 | 0 | 0, 0, 0 | -0.002, -0.016, +0.016 | 0.055 |
| 1 | E1 | -50.0 | 0 | 0 | 0, 0, 0 | -0.007, -0.007, +0.008 | 0.055 |
| 2 | DS1 | +32.0 | 0 | 0 | 0, 0, 0 | +0.005, -0.012, +0.005 | 0.041 |
| 3 | DS1 | -32.0 | 0 | 0 | 0, 0, 0 | +0.003, -0.010, +0.003 | 0.041 |
| 4 | E1 | +50.0, -0.10/s | 0 | 0 | 0, 0, 0 | +0.001, +0.009, -0.006 | 0.082 |
| 5 | E1 | -50.0, +0.10/s | 0 | 0 | 0, 0, 0 | -0.010, +0.001, -0.004 | 0.055 |
| 6 | DS1 | +32.0, -0.05/s | 0 | 0 | 0, 0, 0 | +0.026, -0.009, +0.050 | 0.041 |
| 7 | DS1 | -32.0, +0.05/s | 0 | 0 | 0, 0, 0 | -0.031, -0.014, +0.012 | 0.041 |
| 8 | E1 | 0.0 | 0 | 0 | 0, 0, 0 | -0.023, -0.010, +0.017 | 0.055 |
| 9 | DS1 | 0.0 | 0 | 0 | 0, 0, 0 | +0.003, -0.011, +0.003 | 0.021 |
| 10 | E1 | +17.3 | 0 | 0 | 0, 0, 0 | -0.006, -0.006, +0.020 | 0.055 |
| 11 | DS1 | -11.1 | 0 | 0 | 0, 0, 0 | +0.049, -0.016, +0.009 | 0.041 |
| 12 | E1 | -20.0, +0.08/s | 0 | 0 | 0, 0, 0 | +0.006, -0.007, -0.007 | 0.082 |
| 13 | DS1 | +10.0, -0.08/s | 0 | 0 | 0, 0, 0 | -0.037, +0.003, +0.003 | 0.041 |
| 14 | E1 | +50.0 | 0 | 0 | 0, 0, 0 | -0.002, -0.016, +0.016 | 0.055 |
| 15 | DS1 | -32.0 | 0 | 0 | 0, 0, 0 | +0.003, -0.010, +0.057 | 0.041 |

No output bit differed from the bit written to the buffer, and no fill bit was needed because the radio lost no frame.

## Against the last full run

| Figure | 846ff7a (RTL 4e50f72) | e06d114 |
|---|---|---|
| cycles compared, fade and reference | 2 x 1,125,000,000 | 2 x 1,125,000,000 |
| mismatches | 0 | 0 |
| slips, bit errors, disruptions | 0 | 0 |
| worst settled error | 0.057 ppm | 0.057 ppm |
| worst phase move per step | 0.082 UI | 0.082 UI |
| slip-free service after the link returns | 2.80 ms | 2.80 ms |
| wall time | 90 min 21 s | 107 min 57 s (heavier load) |

The RTL between the two runs changed in the buffers' power-up loop, one tracker comment and the keep bound, and none of them changes an output of this scenario.

## What was not run or checked

- The fade reaches the keep bound only at its one anchor after the link loss, where no switch is known. The bound itself is checked by the case `far-restart`, the `keep-bound` plant of `make selftest` and the model's scenario `far-restart`, none of which is part of this run.
- The loop-error bar across lost frames is not checked by this scenario, which loses no radio frame.
- Line coverage was not taken in this run.
- The scenarios `mode-hold` and `far-restart` were run with the model alone. Their rules reach the co-simulation only through the directed cases of the same names.
