# Model runs under the window-opening rule, 2026-12-21

We brought the recovery model up to the specification's window-opening rule and ran every named scenario again at commit 4761c7b, built with `make -C model fade` (g++ 12.4, `-std=c++17 -O2`). While the tracker is locked, every `frame_valid` now sets `window` when a switch `S` is known and `n` - (`S` - 10) >= 0, early and stale frames included. At the anchor `window` is set when the `S` from before the cycle is kept by the `n` - `S` < 32 test and passes the same test. A `switch_valid` in the anchor cycle is applied afterwards, as the model already did.

The host carried a load of about 17 on 15 cores throughout. `make -C model -j5 test` took 195 s, `make -C model -j8 directed` took 72 s with four of its reports left by the test run, `fade-short` took 3.2 s and the full fade took 296 s of wall time, partly alongside the other runs.

## Anchor shortly before a latency rise

`rise-at-return` now passes. At the first return the tracker anchors on `S` - 1, the last announcing header, as before. The switch is known from the hunt frames and kept, so the anchor opens the window at once. The 1 ms rise leaves nine instants without a frame, which stays under the window's limit of 11, and the window absorbs the rise and closes on `S` + 39.

```
1.000188 s trk 1 frame 8000 code 6 r 0 off 89063 lof 0 locked 1
1.001313 s trk 1 frame 8001 code 5 r 0 off 89063 lof 0 locked 1
1.003187 s trk 1 frame 8016 code 1 r 75001 off 89063 lof 0 locked 1
1.006187 s trk 1 frame 8040 code 2 r 75001 off 164063 lof 0 locked 1
1.006312 s trk 1 frame 8041 code 0 r 1 off 164063 lof 0 locked 1
```

The report of the scenario:

```
bar  no loss of frame outside link loss: 0: pass
bar  link return at 1.000 s to slip-free service within 0.040 s: worst 3.76 ms: pass
bar  link return at 2.000 s to slip-free service within 0.040 s: worst 4.01 ms: pass
anchor at 1.000188 s on frame 8000, S -1
anchor at 2.001713 s on frame 16005, S +4
verdict PASS
```

Service after the first return comes back 0.62 ms sooner, because the tracker no longer loses the frame and anchors a second time on `S` + 4. Under `--old-opening` the report equals the previous record's line for line, apart from its title line, with the loss of frame at 1.000750 s.

## Before and after

The previous record, "Model runs under the hunt and anchor rules, 2026-12-21", ran at commit e80bee4.

| Run | Figure | Previous record | This record |
|---|---|---|---|
| fade | verdict | PASS | PASS |
| fade | worst settled error | 0.057 ppm | 0.057 ppm |
| fade | worst phase move per step | 0.082 UI | 0.082 UI |
| fade | slip-free service after the link returns | 2.80 ms | 2.80 ms |
| fade-short | verdict, service after the return | PASS, 2.72 ms | PASS, 2.72 ms |
| lost-frame | loop error move, one and three lost frames | 253, 255 | 253, 255 |
| latency-fall | phase move | 0.062 UI | 0.062 UI |
| link-loss | service after the return | 2.68 ms | 2.68 ms |
| step-pair | phase move | 0.055 UI | 0.055 UI |
| fall-at-return | verdict, service | PASS, 4.80 and 4.50 ms | PASS, 4.80 and 4.50 ms |
| return-after-announce | verdict, service | PASS, 3.32 and 2.80 ms | PASS, 3.32 and 2.80 ms |
| return-before-announce | verdict, service | PASS, 2.52 and 2.66 ms | PASS, 2.52 and 2.66 ms |
| rise-at-return | verdict | FAIL, 1 loss of frame outside link loss | PASS, none |
| rise-at-return | service after the returns | 4.38 and 4.01 ms | 3.76 and 4.01 ms |
| model_test | unit checks | 44 pass | 54 pass |

Every directed report other than `rise-at-return` is identical to the report of the previous model except for its run time. In those scenarios the window now opens at the anchor or on a stale frame (at the anchors on `S` + 4, `S` + 12 and `S` + 25, for example), where before it opened on the first used frame. No frame goes missing in between, so the larger limit of missing instants is never reached and no output changes.

## Returns around a step

We ran the probe of the previous record again with a scratch driver: a single 50 ms link return whose first frame is `S` - 26 to `S` + 2 before a 1 ms step at `S` = 2001, rises and falls, in 0.4 s runs at +100 ppm of far reference. Each case ran under the present rule and under `--old-opening`, 116 runs in all.

| First frame after the return | Present rule, rise | Present rule, fall | `--old-opening`, rise | `--old-opening`, fall |
|---|---|---|---|---|
| `S` - 26 to `S` - 21 | pass | pass | pass | pass |
| `S` - 20 to `S` - 5 | pass | pass | FAIL | pass |
| `S` - 4 to `S` + 2 | pass | pass | pass | pass |

All 16 misses under `--old-opening` are on the loss-of-frame bar alone. Under the present rule every rise that anchors on `S` - 17 to `S` - 1 returns to slip-free service in 3.76 ms, and the worst service in the whole probe is 4.90 ms, a fall whose anchor waits for the catch-up to end on `S` + 25.

## Checks seen to fail

The test target runs `rise-at-return` with and without `--old-opening`. The planted run gives 1 loss of frame outside link loss and the clean run none. `check_bar.sh` with the expectations swapped exits 1 on each report.

```
FAIL  --old-opening_rise-at-return: expected pass: bar  no loss of frame outside link loss: 1: FAIL
FAIL  rise-at-return: expected FAIL: bar  no loss of frame outside link loss: 0: pass
```

The ten new unit checks each failed on at least one copy of the model with the rule put back or bent. A script in `build/model/opening-planted/` made the copies outside the repository and built the unit checks against each.

| Rule put back or bent | Unit checks that failed |
|---|---|
| the model of commit e80bee4 | 5: the anchor 10 frames before `S` and 31 after it, the later switch in the anchor cycle, stale frame `S` - 10, early frame `S` - 10 |
| the `old_opening` option on by default | the same 5 |
| no window at the anchor | the anchor 10 frames before and 31 after `S`, the later switch in the anchor cycle |
| window at the anchor without the keep test | the anchor 32 frames after `S` (window check and the older code check) |
| window at the anchor from the `S` after the anchor cycle's switch | both anchor-cycle switch checks |
| early and stale frames never open the window | stale frame `S` - 10, early frame `S` - 10 |
| only stale frames open it | early frame `S` - 10 |
| only early frames open it | stale frame `S` - 10 |
| opening at `S` - 9 | anchor 10 before `S`, stale and early frames at `S` - 10, and two older window checks |
| opening at `S` - 11 | anchor 11 before `S`, stale and early frames at `S` - 11, and two older window checks |

## Not run

The RTL was not part of these runs, so nothing here says that the RTL matches the model. All runs used +100 ppm of far reference and 1 ms steps. No scenario announces a switch with the anchor frame alone or delivers an early frame near a switch. The unit checks hold those cases. The probe driver is not in the repository.
