# Model runs with the input register stages, 2026-12-21

We added the specification's three input register stages to the recovery model and ran every named scenario again at commit a229b0c, built with `make -C model` (g++ 12.4, `-std=c++17 -O2`). `RecoveryModel::step` now shifts its inputs into a line of three `RecoveryInputs` and runs the cycle on the inputs that leave the third stage. The line resets to the default inputs, which are no valid input, `mode` 0 and `enable` all ones. The hold pass of cycle 0 is requested as before.

The host carried a load of about 17 on 15 cores. `make -C model -j5 test` took 140 s, `make -C model -j8 directed` took 65 s with four of its reports left by the test run, `fade-short` took 4.2 s and the full fade took 189 s alone. A first set of runs, made before a comment was added to `model/scenario.cpp`, gave the same reports line for line apart from run times.

## Unit checks

Many unit checks assumed that an input acts in the cycle it is driven. We derived each expected cycle again from the rule that an input driven in cycle `t` leaves the stages in cycle `t` + 3.

- Tracker reports of a frame driven in cycle `t` are read in cycle `t` + 4, through one helper.
- The frame that must meet an instant in the same cycle is driven three cycles before the instant.
- A landing pass starts as the landing leaves the stages, so its results appear three cycles later. The guarded landing still starts 18 cycles after its strobe, because the strobe comes from `tick`, which no stage delays.
- Instants, loss of frame through missing instants and the hold pass that follows keep their cycles, because they depend on `tick` and on the frame stamps.
- The hold pass of cycle 0 reads `mode` and `enable` of circuit `c` in cycle `c`. Circuits 0 to 2 take the reset values, so the disabled circuit of the hold check moved from 0 to 3 and the DS1 circuit of the NCO rate check from 1 to 3.

The earlier attempt that only added the delay crashed `model_test` with `std::bad_alloc`, and we reproduced that with the unchanged checks on the new model. The check of a switch with the closing frame looked for the close at the old report cycle, found none, took frame 0 as the close and asked the bench to run to the stamp of frame 20, which wraps to about 1.8e19 cycles. The bench now refuses a run beyond 10 million cycles and a trace read beyond its end, each as a failed check, and the closing check fails at once when the window never closes.

Three new checks hold the stages themselves:

```
pass  cycle 0 hold pass: circuits 0 to 2 take the reset E1 and enable, DS1 driven from cycle 5 reaches circuit 8
pass  a write of cycle 0 counts in W from cycle 4: W after cycles 0 to 5 is 0 0 0 3 3 3
pass  link_down of cycle 226090 gives loss of frame in cycle 226094, expected 226094
```

## Scenarios

Every scenario meets the same bars as before, and no bar figure moves by more than a few cycles. Events that inputs cause now happen three cycles later, and every `F` update takes effect three cycles later, so output bit counts of most circuits move by one or two bits. One anchor time moves across a rounding digit.

```
anchor at 2.001713 s on frame 16013, S +12
bar  loop error across 2 lost frames at 0.241 s: largest move 250 (before 259), limit 512: pass
```

The full fade report:

```
bar  output contiguous from every AIS removal: 0 events in all: pass
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
anchor at 12.000588 s on frame 91916
verdict PASS
```

The planted-fault runs of the test target give the same bar lines as before, and each of them still fails its bar.

## Before and after

The previous record, "Model runs under the window-opening rule, 2026-12-21", ran at commit 4761c7b. We ran that model again on the same host before the change, and its reports matched the previous record in every figure below.

| Run | Figure | Previous record | This record |
|---|---|---|---|
| fade | verdict | PASS | PASS |
| fade | worst settled error | 0.057 ppm | 0.057 ppm |
| fade | circuit 2 (DS1, +32 ppm), first settling window | +0.005 ppm | +0.018 ppm |
| fade | worst phase move per step | 0.082 UI | 0.082 UI |
| fade | slip-free service after the link returns | 2.80 ms | 2.80 ms |
| fade-short | verdict, service after the return | PASS, 2.72 ms | PASS, 2.72 ms |
| fade-short | loop error move, one and two lost frames | 250, 252 | 250, 250 |
| lost-frame | loop error move, one and three lost frames | 253, 255 | 253, 255 |
| latency-fall | phase move | 0.062 UI | 0.062 UI |
| link-loss | service after the return | 2.68 ms | 2.68 ms |
| step-pair | phase move | 0.055 UI | 0.055 UI |
| fall-at-return | verdict, service | PASS, 4.80 and 4.50 ms | PASS, 4.80 and 4.50 ms |
| return-after-announce | verdict, service | PASS, 3.32 and 2.80 ms | PASS, 3.32 and 2.80 ms |
| return-before-announce | verdict, service | PASS, 2.52 and 2.66 ms | PASS, 2.52 and 2.66 ms |
| rise-at-return | verdict, service | PASS, 3.76 and 4.01 ms | PASS, 3.76 and 4.01 ms |
| every scenario | data bits of circuit 2 | | 278 to 761 fewer |
| model_test | unit checks | 54 pass | 57 pass |

## DS1 circuit among the first three at start-up

Circuit 2 is a DS1 source, and the changes in its data bits and settling figure come from the hold pass of cycle 0. That pass gives circuits 0 to 2 the stages' reset mode, so circuit 2 runs at the E1 `F_nom`, 63 bits a frame too fast, until its first landing pass. The re-center of frame `n` + 16 uses the read count sampled at that frame's instant, but the reader has run on for about 9.6 frames at the E1 rate since, so it starts about 600 bits (0.39 ms) short of `V`. The next nine read counts were also sampled at the E1 rate, so the first filter passes see errors that grow by 63 bits a frame, and the integrator winds up after AIS has been removed. We measured it with a scratch driver on `lost-frame`:

```
before  circuit 2 frame 21 kind 0 error 130 freq 88419190
after   circuit 2 frame 20 kind 1 error -987084 freq 88419060 base 585968
after   circuit 2 frame 21 kind 0 error -16076 freq 88402980
after   circuit 2 frame 22 kind 0 error -32204 freq 88386844
after   circuit 2 frame 23 kind 0 error -48332 freq 88386268
```

| Circuit 2 in `lost-frame` | Without stages | With stages | With stages, hold pass in cycle 3 |
|---|---|---|---|
| largest output offset from nominal after AIS removal, first 4 s | 39.7 ppm | 741.2 ppm | 39.7 ppm |
| filter passes more than 50 ppm from the source, first 4 s | 0 | 12,102, the last at 1.73 s | 0 |
| lowest live fill after the first re-center, first 0.5 s | 2,484 bits | 1,844 bits | 2,484 bits |

Circuit 3, a DS1 source at -32 ppm on a circuit that reads the driven mode, gives 39.6 ppm, 0 passes and 2,476 bits with the stages, as without them. The start-up margin against underrun, 0.6 ms in the specification's budget, falls to about 0.2 ms for such a circuit. E1 circuits among the first three are not affected, because E1 is the reset mode. No scenario bar catches this, because the settling windows start at 5 s and the fill never runs out. A hold pass requested in cycle 3, tried on a copy of the model outside the repository, removes the effect. The model keeps the hold pass in cycle 0 as the specification states.

## Checks seen to fail

We built the new unit checks against copies outside the repository, in `build/model/stages-planted/`.

| Copy | Result |
|---|---|
| the model of commit 4761c7b, without stages, with the new checks | 21 checks fail, the three stage checks among them, exit 1 |
| the new model with the checks of commit 4761c7b | 5 checks fail, then `std::bad_alloc` in the window-closing check, exit 134 |
| the model without stages, with the new checks but no guard on the closing frame | the run bound and the trace bound fail as checks, 34 fail, exit 1, no crash |

```
FAIL  cycle 0 hold pass: circuits 0 to 2 take the reset E1 and enable, DS1 driven from cycle 5 reaches circuit 8
FAIL  a write of cycle 0 counts in W from cycle 4: W after cycles 0 to 5 is 3 3 3 3 3 3
FAIL  link_down of cycle 226090 gives loss of frame in cycle 226091, expected 226094
FAIL  a switch with the closing frame: the window never closed within S + 60
FAIL  bench run to cycle 18446744073700401726 is beyond 10000000
```

## Not run

The RTL was not part of these runs, so nothing here says that the RTL matches the model. The start-up probe and the copy with the hold pass in cycle 3 are scratch code and are not in the repository. No scenario changes `mode` or `enable` during a run, and no scenario places a DS1 source on circuit 0 or 1. The stray loss-of-frame test of the scenario report now has no slack: a loss of frame caused by `link_down` shows exactly four cycles after the outage starts, which is the last cycle it accepts.
