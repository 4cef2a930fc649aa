# Model runs with a hold pass on every mode or enable change in hunt, 2026-12-21

The specification now requests a hold pass in every cycle in which `mode` or `enable`, as they leave the input stages, differ from the cycle before, as long as `locked` is clear. The previous record proposed this rule after its probe of a DS1 mode written by the host after reset. We added it to the recovery model, added unit checks and two scenarios in which the host writes modes, and ran everything again at commit 2dfe485, built with `make -C model` (g++ 12.4, `-std=c++17 -O2`). The shared interface is untouched. `ModelOptions` has one more switch, `old_hold`, which the runner sets with `--old-hold`.

The host carried a load of 9 to 76 on 15 cores while we ran. `make -C model -j5 test` took 151 s, `make -C model fade-short` 5.3 s, `make -C model -j8 directed` 98 s with five of its reports left by the test run, and the full fade 287 s alone.

## Cause and fix

A core reset returns every circuit to an enabled E1 circuit, and the host may change a mode only while the circuit is disabled. Before the anchor no landing pass runs, so under the earlier rule a DS1 mode written by the host was first read by the first landing pass. The circuit ran at the E1 rate until then, and its loop wound up to 741 ppm from nominal.

The model now keeps the `mode` and `enable` that left the stages in the cycle before, in a register that resets to the stages' reset values. When either differs and `locked` is clear, it sets the same hold request that a loss of frame sets, so the queueing rules apply unchanged. The host's disable, mode write and enable give three hold passes, which report the circuit as disabled at the E1 `F_nom`, disabled at the DS1 `F_nom`, and held at the DS1 `F_nom` with `I` = 0.

## Unit checks

Five checks are new, and 63 pass:

```
pass  disable, DS1 mode and enable in hunt each request a hold pass: circuit 5 gets kind 3 F 117281240, kind 3 F 88419060, kind 2 F 88419060, 64 updates before the anchor
pass  circuit 5 runs at DS1 from its mode's hold pass: 1544 bits in 1 ms
pass  circuit 5 re-centers at its DS1 target: error of the first filter pass 41, within 2 bits
pass  disable, DS1 mode and enable while locked request no hold pass: 0 updates
pass  changes leaving the stages in cycles 4 and 5 give one hold pass after the reset pass: passes update circuit 0 in cycles 15 31, 32 updates
PASS: 0 failed
```

The host's writes are 375 cycles (5 us) apart. The re-center check writes one DS1 frame of bits into circuit 5 for every frame, so a reader at the DS1 rate sees a fill error near 0 at the first filter pass after its re-center.

## Scenarios

The full fade, `fade-short`, the eight directed scenarios of the previous record and the four planted-fault runs give reports identical to those of the model at commit 23d8574, apart from the runtime line. We ran that model again from a copy for the comparison. None of these scenarios changes `mode` or `enable`.

The full fade still reports:

```
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
anchor at 12.000588 s on frame 91916
verdict PASS
```

`ds1-after-reset` starts the host from its reset values and sets the eight DS1 circuits between 0.2 and 0.49 ms, before the anchor at 0.79 ms. It passes every bar. `--old-hold` misses the settling bar, and `make -C model test` now checks that pair:

```
pass  ds1-after-reset: bar  settled within 1.0 ppm of the source: worst 0.189 ppm: pass
pass  --old-hold_ds1-after-reset: bar  settled within 1.0 ppm of the source: worst 5.531 ppm: FAIL
```

A scratch probe on the same scenario logged the passes of circuits 2 and 15:

| `ds1-after-reset` | `--old-hold` | with the rule |
|---|---|---|
| circuit 2, largest offset from nominal after AIS removal | 741.2 ppm | 39.7 ppm |
| circuit 2, filter passes more than 50 ppm from the source | 12,102, the last at 1.729 s | 0 |
| circuit 15, largest offset from nominal after AIS removal | 741.2 ppm | 39.6 ppm |
| circuit 15, filter passes more than 50 ppm from the source | 11,401, the last at 1.703 s | 0 |
| circuit 2, lowest live fill at a filter pass in the 0.5 s after the re-center | 2,028 bits | 2,668 bits |
| DS1 circuits, settled error from 2 to 3 s | +4.80 to +5.53 ppm | -0.119 to +0.122 ppm |
| DS1 circuits, data bits in 3 s | 4,626,585 to 4,626,881 | 4,627,225 to 4,627,522 |

`mode-while-locked` changes circuit 10 and its far line from E1 to DS1 at 2.5 s, with the same host writes, and leaves circuit 10 out of every bar except exactness and the ingress counts. It passes. The other circuits are within 0.189 ppm of their sources from 2 to 3 s and within 0.042 ppm from 3 to 4 s, with no event of any kind. The rule changes nothing here, since `--old-hold` gives the same report.

The changed circuit is not served well, and no bar sees it:

```
10      DS1   +17.3            7431055       0          0         0      0      0     0        0        0 -254.569 +298.021
```

The disable lasts 10 us, so no landing pass sees it, and the next pass runs the filter with the DS1 `F_nom` and target on an E1 integrator and a fill held at the E1 target. A scratch probe of circuit 10 gives the first error after the change as 387,065 units (1,512 bits), a largest offset of 741.2 ppm above the DS1 nominal and 10,040 filter passes more than 50 ppm from the source, still at the end of the run. The same probe with other host spacings:

| Circuit 10 in `mode-while-locked`, writes apart | largest offset after the change | passes more than 50 ppm from the source | lowest live fill in 0.5 s after its re-center |
|---|---|---|---|
| 5 us | 741.2 ppm | 10,040, the last at 4.0 s | no re-center |
| 1 ms | 382.9 ppm | 4,124, the last at 3.021 s | 2,532 bits |
| 3 ms | 22.1 ppm | 0 | 2,670 bits |

With 1 ms between writes the passes see the disable, but the re-center uses a read count sampled while the circuit still ran at the E1 `F_nom`. The notes propose a rule for the specification.

A second probe moved the host's writes in `ds1-after-reset` after the anchor. At 1.2 ms and at 2.5 ms after reset, both before the first landing pass at 2.87 ms, circuit 2 gives exactly the `--old-hold` figures above. At 1.2 ms with the writes 3 ms apart it gives 39.7 ppm, no pass more than 50 ppm from its source and a lowest fill of 2,669 bits.

## Before and after

The previous record, "Model runs with the reset hold pass in cycle 3, 2026-12-21", ran at commit 23d8574.

| Run | Figure | Previous record | This record |
|---|---|---|---|
| fade | verdict, worst settled error | PASS, 0.057 ppm | PASS, 0.057 ppm |
| fade | worst phase move per step, service after the link returns | 0.082 UI, 2.80 ms | 0.082 UI, 2.80 ms |
| fade-short | verdict, service after the return, loop error moves | PASS, 2.72 ms, 250 and 252 | PASS, 2.72 ms, 250 and 252 |
| lost-frame | loop error move, one and three lost frames | 253, 255 | 253, 255 |
| latency-fall | phase move | 0.055 UI | 0.055 UI |
| link-loss | service after the return | 2.68 ms | 2.68 ms |
| step-pair | phase move | 0.055 UI | 0.055 UI |
| fall-at-return | service | 4.80 and 4.50 ms | 4.80 and 4.50 ms |
| return-after-announce | service | 3.32 and 2.80 ms | 3.32 and 2.80 ms |
| return-before-announce | service | 2.52 and 2.66 ms | 2.52 and 2.66 ms |
| rise-at-return | service | 3.76 and 4.01 ms | 3.76 and 4.01 ms |
| ds1-after-reset | verdict, worst settled error | not run (FAIL, 5.531 ppm under `--old-hold`) | PASS, 0.189 ppm |
| mode-while-locked | verdict, worst settled error of the other 15 circuits | not run (PASS, 0.189 ppm under `--old-hold`) | PASS, 0.189 ppm |
| model_test | unit checks | 58 pass | 63 pass |

## Checks seen to fail

We built the new checks against copies of `model/` outside the repository, in `build/model/copy-norule/` and `build/model/copy-nolock/`.

| Copy | Result |
|---|---|
| the change request removed | the three hunt checks and the queue check fail, exit 1 |
| the change request made whatever `locked` is | the check while locked fails with 48 updates, exit 1 |
| the change request made whatever `locked` is, `mode-while-locked` | AIS on all 16 circuits at 2.5 s, the AIS, contiguity and settling bars fail |

```
FAIL  disable, DS1 mode and enable in hunt each request a hold pass: circuit 5 gets none, none, none, 16 updates before the anchor
FAIL  circuit 5 runs at DS1 from its mode's hold pass: 2048 bits in 1 ms
FAIL  circuit 5 re-centers at its DS1 target: error of the first filter pass -16027, within 2 bits
FAIL  changes leaving the stages in cycles 4 and 5 give one hold pass after the reset pass: passes update circuit 0 in cycles 15, 16 updates
FAIL  disable, DS1 mode and enable while locked request no hold pass: 48 updates
bar  no slip, stale start or AIS in service: 15 events: FAIL
```

The earlier checks pass on both copies.

## Not run

The RTL was not part of these runs, so nothing here says that the RTL matches the model. The pass probes are scratch code and are not in the repository. The mode-change scenarios assume that the far line changes mode at the far frame after the host's disable, and no run changes a mode during a link loss, while a step is pending, or back from DS1 to E1. No run plants a fault in the scenario's line change, so the ingress bar that passes across it was not seen to fail there.
