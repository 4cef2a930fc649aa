# Model runs with the reset hold pass in cycle 3, 2026-12-21

The specification now requests the hold pass after reset in cycle 3, the first cycle in which the host's `mode` and `enable` leave the input stages, instead of cycle 0. We changed the recovery model to that rule and ran every named scenario again at commit 23d8574, built with `make -C model` (g++ 12.4, `-std=c++17 -O2`). The model now raises its hold request when its cycle count reaches the number of input stages. Nothing else in the model changed, and the shared interface is untouched.

The host carried a load of 17 to 46 on 15 cores. `make -C model -j5 test` took 139 s, `make -C model -j8 directed` took 82 s with four of its reports left by the test run, `fade-short` took 3.5 s and the full fade took 306 s alone.

## Unit checks

The hold pass now starts in cycle 3, so circuit `c` reads `mode` and `enable` in cycle 3 + `c`, which the host drove in cycle `c`, and its results take effect in cycle 15 + `c`. We derived every hold expectation from that rule through one helper in `model/model_test.cpp`.

- The timing check expects the reset hold pass's updates in cycles 15 to 30.
- The stage check drives DS1 from cycle 5 and disables every circuit from cycle 7, and expects exactly circuits 5 to 15 in DS1 and 7 to 15 disabled. The stages' reset `mode` and `enable` can no longer be seen by any pass, so no check reads them.
- The NCO rate check counts from cycle 31, after the pass, and its DS1 circuit moved from 3 back to 2.
- A new check puts circuits 0 to 2 in DS1 and expects each of them to take the DS1 `F_nom` from the reset hold pass.

The hold pass after a loss of frame and the landing passes keep their cycles. 58 checks pass, one more than before:

```
pass  reset hold pass requested in cycle 3 updates circuit c in cycle 15 + c
pass  reset hold pass reads circuit c's mode and enable as driven in cycle c: DS1 from cycle 5 reaches circuit 5, disable from cycle 7 reaches circuit 7
pass  DS1 circuits 0 to 2 take the DS1 F_nom 88419060 from the reset hold pass: F 88419060 88419060 88419060
pass  DS1 NCO gives 15,440 bits in 10 ms: 15440
PASS: 0 failed
```

## Scenarios

Every scenario meets the same bars as before. Only DS1 circuits changed, and E1 circuits give the same report lines as before in every run.

Circuit 2 (DS1, +32 ppm) now starts at its own rate. It sends 278 to 761 more data bits in every run, which gives back the bits it lost when the stages came in. Its counts are within one bit of those of the model before the stages (commit 4761c7b, reports from that model's last runs on this host), and three runs differ by that one bit because every input now acts three cycles later. Its first settling window in the full fade returns to +0.005 ppm.

The other DS1 circuits take their DS1 `F` three cycles later than before, at cycle 15 + `c` instead of 12 + `c`. Their NCOs therefore lag by 3 × (`F_nom`(E1) - `F_nom`(DS1)) / 2^32 = 0.020 UI for the whole run. A scratch driver that logs every filter pass in the first 2.6 s of `latency-fall` under both rules shows that the E1 circuits give the same passes, and that every pass of a DS1 circuit from 3 on differs. The first landing's `e` differs by 5 units, which is that lag in units of 1/256 bit. Of these, circuit 11 (DS1, -11.1 ppm) is the only one whose report figures moved:

```
before  11      DS1   -11.1           22378807       0   ...   -0.002 -0.002 +0.009
after   11      DS1   -11.1           22378807       0   ...   +0.049 -0.016 +0.009
```

Its settling figures stay inside the spread of the other circuits, whose worst is +0.057 ppm on circuit 15, so a 0.02 UI change of start phase can move a settling figure by 0.05 ppm. In `latency-fall` circuit 11 sends one bit fewer and its phase move at the step falls from 0.062 to 0.021 UI, so the worst move there is now 0.055 UI on circuit 0.

In `fade-short` the largest loop error move across the two lost frames rose from 250 to 252. A scratch tally of the passes around that loss gives circuit 2's largest move as 214 under the old rule and 252 now, and no other circuit moves by more than one unit. 252 is the figure from before the stages.

The full fade report:

```
bar  output contiguous from every AIS removal: 0 events in all: pass
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
anchor at 12.000588 s on frame 91916
verdict PASS
```

The planted-fault runs of the test target give the same bar lines as before, and each of them still fails its bar. Only their circuit 2 and circuit 11 lines moved, as in the clean runs.

## Before and after

The previous record, "Model runs with the input register stages, 2026-12-21", ran at commit a229b0c. Its reports were still in the build folder, and we compared the new reports with them line by line.

| Run | Figure | Previous record | This record |
|---|---|---|---|
| fade | verdict | PASS | PASS |
| fade | worst settled error | 0.057 ppm | 0.057 ppm |
| fade | circuit 2 (DS1, +32 ppm), settling windows | +0.018, -0.012, +0.005 ppm | +0.005, -0.012, +0.005 ppm |
| fade | circuit 11 (DS1, -11.1 ppm), settling windows | -0.002, -0.002, +0.009 ppm | +0.049, -0.016, +0.009 ppm |
| fade | worst phase move per step | 0.082 UI | 0.082 UI |
| fade | slip-free service after the link returns | 2.80 ms | 2.80 ms |
| fade-short | verdict, service after the return | PASS, 2.72 ms | PASS, 2.72 ms |
| fade-short | loop error move, one and two lost frames | 250, 250 | 250, 252 |
| lost-frame | loop error move, one and three lost frames | 253, 255 | 253, 255 |
| latency-fall | phase move | 0.062 UI (circuit 11) | 0.055 UI (circuit 0) |
| link-loss | service after the return | 2.68 ms | 2.68 ms |
| step-pair | phase move | 0.055 UI | 0.055 UI |
| fall-at-return | verdict, service | PASS, 4.80 and 4.50 ms | PASS, 4.80 and 4.50 ms |
| return-after-announce | verdict, service | PASS, 3.32 and 2.80 ms | PASS, 3.32 and 2.80 ms |
| return-before-announce | verdict, service | PASS, 2.52 and 2.66 ms | PASS, 2.52 and 2.66 ms |
| rise-at-return | verdict, service | PASS, 3.76 and 4.01 ms | PASS, 3.76 and 4.01 ms |
| every scenario | data bits of circuit 2 | | 278 to 761 more |
| model_test | unit checks | 57 pass | 58 pass |

Circuit 2's data bits per run:

| Run | Before the stages (4761c7b) | Previous record | This record |
|---|---|---|---|
| fade | 22,379,771 | 22,379,130 | 22,379,771 |
| fade-short | 438,938 | 438,660 | 438,938 |
| lost-frame | 6,171,570 | 6,170,929 | 6,171,570 |
| latency-fall | 5,398,026 | 5,397,393 | 5,398,025 |
| link-loss | 6,476,246 | 6,475,599 | 6,476,246 |
| step-pair | 5,399,545 | 5,398,905 | 5,399,545 |
| fall-at-return | 3,682,134 | 3,681,380 | 3,682,133 |
| return-after-announce | 3,842,327 | 3,841,574 | 3,842,327 |
| return-before-announce | 3,691,564 | 3,690,810 | 3,691,563 |
| rise-at-return | 3,689,104 | 3,688,343 | 3,689,104 |

## Circuit 2 at start-up

We ran the previous record's start-up probe, a scratch driver on `lost-frame`, against the new model and against a copy with the hold pass in cycle 0. The copy gives the previous record's figures exactly.

| Circuit 2 in `lost-frame` | Hold pass in cycle 0 | Hold pass in cycle 3 |
|---|---|---|
| largest output offset from nominal after AIS removal, first 4 s | 741.2 ppm | 39.7 ppm |
| filter passes more than 50 ppm from the source, first 4 s | 12,102, the last at 1.73 s | 0 |
| lowest live fill after the first re-center, first 0.5 s | 1,844 bits | 2,484 bits |

Circuit 3 (DS1, -32 ppm) gives 39.6 ppm, 0 passes and 2,476 bits under both rules. Circuit 2's lowest fill is again that of the other DS1 circuits, so the 0.4 ms of start-up margin that the previous record found lost is back.

## DS1 written by the host after reset

The rule helps only a circuit whose `mode` is DS1 by the cycle its reset hold pass reads it. The host registers return to their reset values with the core, and `CIRCUIT_CONFIG` resets to an enabled E1 circuit, whose mode the host may change only while it is disabled. In the device a DS1 circuit is therefore set by SPI writes long after cycle 18. Before the anchor no pass runs, so a mode written then is first read by the first landing pass. We probed this with the start-up driver, holding circuit 3's `mode` at E1 for the first cycles of `lost-frame` and then driving DS1:

| Circuit 3 in `lost-frame`, DS1 from | largest offset after AIS removal | passes more than 50 ppm from the source | lowest live fill, first 0.5 s |
|---|---|---|---|
| cycle 0 | 36.7 ppm (first 0.5 s) | 0 | 2,476 bits |
| 0.5 ms, before the anchor at 0.79 ms | 741.2 ppm (first 4 s) | 11,402, the last at 1.70 s | 1,843 bits |

A write before the anchor gives the same wind-up as the hold pass of cycle 0 gave circuit 2. Every DS1 circuit of a freshly reset device is therefore exposed, unless the host writes its mode before the tracker anchors and a pass then reads it, which no pass does. A hold pass requested whenever `mode` or `enable` changes as it leaves the stages would close this, and we propose that rule for the specification. The model keeps the specified rule. A mode write 8 ms after reset, while the circuit is in service, sends the loop to 326,243 ppm from nominal, but the host refuses a mode change of an enabled circuit, so that case needs the circuit to be disabled first, which no scenario or probe did.

## Checks seen to fail

We built the new checks against copies of `model/` outside the repository, in `build/model/hold3/`.

| Copy | Result |
|---|---|
| the new model with the hold request put back in cycle 0, with the new checks | 5 checks fail, exit 1 |
| the new model with the checks of commit 16e5a02 | 3 checks fail, exit 1 |

```
FAIL  reset hold pass requested in cycle 3 updates circuit c in cycle 15 + c
FAIL  hold pass sets each mode's F_nom and AIS, disabled circuit reported as kind 3
FAIL  reset hold pass reads circuit c's mode and enable as driven in cycle c: DS1 from cycle 5 reaches circuit 5, disable from cycle 7 reaches circuit 7
FAIL  DS1 circuits 0 to 2 take the DS1 F_nom 88419060 from the reset hold pass: F 117281240 117281240 117281240
FAIL  DS1 NCO gives 15,440 bits in 10 ms: 20480
```

The second copy fails the old timing check, the old values check and the old stage check, which expected updates in cycles 12 + `c` and the E1 reset mode on circuits 0 to 2.

## Not run

The RTL was not part of these runs, so nothing here says that the RTL matches the model. The start-up probe, the late-mode variant and the pass logger are scratch code and are not in the repository. No scenario changes `mode` or `enable` during a run, and no scenario places a DS1 source on circuit 0 or 1. The late-mode probe changed `mode` alone and never toggled `enable` around it as the host would.
