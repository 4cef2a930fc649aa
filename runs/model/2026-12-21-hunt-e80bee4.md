# Model runs under the hunt and anchor rules, 2026-12-21

We brought the recovery model up to the specification's hunt and anchor rules and ran every named scenario again at commit e80bee4, built with `make -C model fade` (g++ 12.4, `-std=c++17 -O2`). The tracker now anchors only on the frame that brings a run of steady arrivals to 4, takes `switch_valid` in hunt, and keeps a known switch across the anchor when `n` - `S` < 32. A switch in the cycle of the frame that closes the window was already kept by the model, and a unit check now holds it.

The full fade took 225 s of wall time alone and 376 s while the test and directed runs shared the host. `make -C model -j5 test` took 141 s, `make -C model -j8 directed` took 105 s with three of its reports left by the test run, and `fade-short` took 3.7 s.

## Full fade

The fade meets every bar, as before. No circuit shows a slip, a bit error or an alarm at any of the 14 steps.

```
bar  output contiguous from every AIS removal: 0 events in all: pass
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.80 ms: pass
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
anchor at 12.000588 s on frame 91916
verdict PASS
```

The worst settled figure is +0.057 ppm on circuit 15 (DS1, -32 ppm) in the last window. The worst step moves are 0.082 UI at the steps from 2 to 3 and from 1 to 0. Service after the link loss returns 0.5 ms later than before, because the tracker now waits for four steady arrivals after the first frame.

## Before and after

The previous record, "Model fade and directed scenarios under the new recovery rules, 2026-12-21", ran at commit bfd732b.

| Run | Figure | Previous record | This record |
|---|---|---|---|
| fade | verdict | PASS | PASS |
| fade | worst settled error | 0.057 ppm | 0.057 ppm |
| fade | worst phase move per step | 0.082 UI | 0.082 UI |
| fade | slip-free service after the link returns | 2.30 ms | 2.80 ms |
| fade-short | verdict, service after the return | PASS, 2.22 ms | PASS, 2.72 ms |
| lost-frame | loop error move, one and three lost frames | 253, 255 | 253, 255 |
| latency-fall | phase move | 0.055 UI | 0.062 UI |
| link-loss | service after the return | 2.18 ms | 2.68 ms |
| step-pair | phase move | 0.055 UI | 0.055 UI |
| fall-at-return | verdict | FAIL, 48 events after AIS removal, 1 loss of frame outside link loss | PASS, 0 events, none |
| fall-at-return | service after the returns | 1.78 and 2.91 ms | 4.80 and 4.50 ms |
| return-after-announce | verdict, service | not scripted | PASS, 3.32 and 2.80 ms |
| return-before-announce | verdict, service | not scripted | PASS, 2.52 and 2.66 ms |
| rise-at-return | verdict, service | not scripted | FAIL (below), 4.38 and 4.01 ms |
| model_test | unit checks | 30 pass | 44 pass |

The latency-fall move of 0.062 UI is three `core_clk` cycles at DS1. The anchor now falls on frame 4 instead of frame 0, so the stamp jitter reaches the timeline in a different order.

## Link return during a catch-up

Under the earlier rule the tracker anchored on the first frame after the return. In `fall-at-return` that frame came while the modem was still catching up after the 1 ms fall, so the timeline was up to 1 ms early and the first re-center placed the reader before the anchor frame.

```
event circuit 0 at 1.002626 s: discontinuity +104443 after 401 bits of service
event circuit 0 at 2.002776 s: discontinuity +104955 after 592 bits of service
anchor at 1.000938 s on frame 7998, S -3
anchor at 2.001088 s on frame 16000, S -1
anchor at 2.004087 s on frame 16032, S +31
```

Frames that catch up arrive 78 us apart and now never count as steady, so both anchors wait until the catch-up is over. The switch announced by the frames before the catch-up is taken in hunt and kept across the anchor.

```
anchor at 1.003437 s on frame 8026, S +25
anchor at 2.003337 s on frame 16026, S +25
bar  output contiguous from every AIS removal: 0 events in all: pass
bar  no loss of frame outside link loss: 0: pass
```

Service now comes back 4.8 and 4.5 ms after the link instead of 1.8 and 2.9 ms, because the catch-up takes about 20 frames and the anchor follows four steady arrivals later. This is far inside the 40 ms bar of the scenario and the 2 s limit.

## Returns around the announcements

`return-after-announce` loses the link after the first eight announcing headers and brings it back after the last one, 0.5 ms before the switch frame of a 1 ms rise and 30 us after the last announcing frame of a 1 ms fall. The tracker anchors on `S` + 4 and `S` + 12, keeps the switch it learnt before the loss and opens the window at once. `return-before-announce` brings the link back so that the first frame is `S` - 17 and then `S` - 20 before a 1 ms fall. The tracker anchors on `S` - 13 and on `S` - 16, the first announcing header, and absorbs the catch-up in the window. Both pass.

Both also pass under `--old-anchor`, so they do not tell the rules apart. Our modem drops every frame that was ready during a loss, so a return after the last announcing header is never followed by a catch-up, and a switch kept across the anchor changes no outcome in this scenario. The unit checks hold that rule instead.

## Anchor shortly before a latency rise

We added `rise-at-return` to cover the other side of the hunt rule, and it fails.

```
lof   at 1.000750 s
anchor at 1.000188 s on frame 8000, S -1
anchor at 1.001813 s on frame 8005, S +4
bar  no loss of frame outside link loss: 1: FAIL
bar  link return at 1.000 s to slip-free service within 0.040 s: worst 4.38 ms: pass
```

At the first return the tracker anchors on the last announcing header, `S` - 1. The anchor clears `window`, and only a frame that is used sets it again, while the 15 frames after the anchor are stale. The 1 ms rise then leaves eight frames without an arrival, `missing` reaches 5 outside the window, and loss of frame follows 0.56 ms after the anchor. The second anchor, on `S` + 4, brings slip-free service back 4.38 ms after the link, so the requirement holds with a spurious loss of frame. At the second return the run is broken by the rise, and the anchor on `S` + 4 passes.

With a scratch driver we moved a single 50 ms link return from 26 frames before to 2 frames after a 1 ms step, in 0.4 s runs.

| First frame after the return | Hunt rule, rise | Hunt rule, fall | Earlier rule, rise | Earlier rule, fall | Proposed change |
|---|---|---|---|---|---|
| `S` - 26 to `S` - 21 | pass | pass | pass | pass | pass |
| `S` - 20 to `S` - 17 | FAIL | pass | pass | pass | pass |
| `S` - 16 to `S` - 7 | FAIL | pass | FAIL | pass | pass |
| `S` - 6 to `S` - 5 | FAIL | pass | FAIL | FAIL | pass |
| `S` - 4 to `S` - 1 | pass | pass | FAIL | FAIL | pass |
| `S` to `S` + 2 | pass | pass | pass | pass | pass |

Every failure under the hunt rule is an anchor on `S` - 16 to `S` - 1 followed by the rise. The proposed change sets `window` at the anchor and for early and stale frames whenever a switch `S` is known and `n` - (`S` - 10) >= 0. A scratch copy of the model with that change passed every row, the 44 unit checks and the four return scenarios. The model in the repository follows the specification and does not carry it.

## Checks seen to fail

Each new unit check was seen to fail on a copy of the model with one rule put back or bent. The copies were made by a script in `build/model/planted/` and are not part of the repository.

| Rule put back or bent | Unit checks that failed |
|---|---|
| the whole earlier model (commit bbcfe94) | 16: no output before the anchor, anchor values, stale frames, every hunt check, both checks on keeping `S`, and the landing checks |
| anchor on the first frame | the same 16 |
| `switch_valid` ignored in hunt | both checks of a switch learnt in hunt (window code 0) |
| `S` cleared at the anchor | switch learnt only in hunt, `S` kept 31 frames after the switch |
| `S` kept at `n` - `S` = 32 | `S` forgotten 32 frames after the switch (code 1) |
| spacing compared unsigned | +64 and -64 ticks (anchors on 1003 and 1002), and the clean short run never anchors, so both sink checks |
| tolerance 65 ticks | +65 and -65 ticks (anchor on 1000) |
| frame number not checked | frame number out of sequence |
| `link_down` leaves `run` | one cycle of `link_down` between frames |
| frame counted during `link_down` | frame during `link_down` |
| a switch with the closing frame dropped | new `S` with the closing frame (no window at the new `S` - 10) |
| `last_t` reset to 1,000 | frames 1 to 4 after reset (anchor on 5) |

`make -C model test` now also runs `fall-at-return` with and without `--old-anchor`. The planted run gives 48 events after AIS removal and the clean run 0, and `check_bar.sh` with the expectations swapped exits 1 on the planted report.

## Not run

The RTL was not part of these runs, so nothing here says that the RTL matches the model. All runs used +100 ppm of far reference. The rule that loss of frame clears `run` cannot be seen in the model, because `run` is always 0 while the tracker is locked. No scenario loses the announcing headers after a return or holds frames in the modem through a link loss, and those are the cases in which keeping `S` across the anchor matters. The probe driver and the proposed change are not in the repository.
