# Model fade and directed scenarios, 2026-12-21

We ran the recovery model alone on every named scenario at commit 8439486, built with `make -C model fade` (g++ 12, `-std=c++17 -O2`). The runs were `build/model/fade NAME`, plus `make -C model -j5 test` for the unit checks and the planted-fault runs. The full fade (15 s, 1.125e9 cycles, with its reference run in a second thread) took 254 s of wall time on a shared host. The directed scenarios took 47 to 131 s each, and `fade-short` took 7 to 12 s.

## Full fade

The fade meets every bar that the requirements set. No circuit shows a slip, a bit error or an alarm at any of the 14 steps, every circuit is within 0.043 ppm of its source in all three windows, and the largest phase move at a step is 0.103 UI. Service comes back 39 ms after the link returns. The verdict is still FAIL, because the output is not contiguous after AIS is removed at start-up and at the link's return (see below).

```
bar  output equals the written stream: 0 mismatched bits, 0 alignment failures: pass
bar  no slip, stale start or AIS in service: 0 events: pass
bar  output contiguous from every AIS removal: 32 events in all: FAIL
bar  settled within 1.0 ppm of the source: worst 0.043 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 38.98 ms: pass
bar  phase move at most 1.0 UI per step: worst 0.103 UI: pass
event circuit 0 at 0.001747 s: stale start +596
event circuit 0 at 12.029837 s: discontinuity +1024205
```

| Circuit | Mode | Source (ppm) | Bit errors | Events in service | Settled 5-6 s (ppm) | Settled 10.5-11.5 s (ppm) | Settled 14-15 s (ppm) | Worst step (UI) |
|---|---|---|---|---|---|---|---|---|
| 0 | E1 | +50 | 0 | 0 | +0.011 | -0.016 | +0.002 | 0.055 |
| 1 | E1 | -50 | 0 | 0 | +0.006 | -0.007 | +0.008 | 0.055 |
| 2 | DS1 | +32 | 0 | 0 | +0.001 | +0.001 | +0.001 | 0.041 |
| 3 | DS1 | -32 | 0 | 0 | +0.002 | -0.010 | +0.003 | 0.041 |
| 4 | E1 | +50, -0.10 ppm/s | 0 | 0 | +0.001 | +0.009 | -0.009 | 0.055 |
| 5 | E1 | -50, +0.10 ppm/s | 0 | 0 | +0.003 | +0.001 | -0.001 | 0.055 |
| 6 | DS1 | +32, -0.05 ppm/s | 0 | 0 | +0.036 | -0.009 | -0.009 | 0.041 |
| 7 | DS1 | -32, +0.05 ppm/s | 0 | 0 | -0.019 | -0.013 | +0.027 | 0.041 |
| 8 | E1 | 0 | 0 | 0 | +0.003 | +0.003 | +0.043 | 0.055 |
| 9 | DS1 | 0 | 0 | 0 | +0.003 | -0.011 | +0.043 | 0.041 |
| 10 | E1 | +17.3 | 0 | 0 | +0.007 | -0.006 | +0.007 | 0.055 |
| 11 | DS1 | -11.1 | 0 | 0 | +0.009 | -0.004 | +0.011 | 0.041 |
| 12 | E1 | -20, +0.08 ppm/s | 0 | 0 | +0.006 | -0.021 | +0.022 | 0.082 |
| 13 | DS1 | +10, -0.08 ppm/s | 0 | 0 | -0.000 | +0.043 | +0.040 | 0.103 |
| 14 | E1 | +50 | 0 | 0 | +0.011 | -0.016 | +0.002 | 0.055 |
| 15 | DS1 | -32 | 0 | 0 | +0.002 | -0.010 | +0.017 | 0.041 |

| Step | Profiles | Latency (us) | Largest move (UI) |
|---|---|---|---|
| 0 | 0 to 1 | 0 to 1,000 | 0.027 |
| 1 | 1 to 2 | 1,000 to 400 | 0.055 |
| 2 to 4, 6 to 11 | one profile each way | 150 to 900 | 0.055 |
| 5 | 5 to 6 | 900 to 300 | 0.082 |
| 12 | 2 to 1 | 400 to 1,000 | 0.041 |
| 13 | 1 to 0 | 1,000 to 0 | 0.103 |

The moves are one to four `core_clk` cycles of output timing, which is the stamp jitter of 0 to 2 cycles seen through the tracker.

## Directed scenarios

| Scenario | Result | Deciding lines |
|---|---|---|
| fade-short | requirement bars met, contiguity FAIL | slip-free service 1.76 ms after the return, 0 events in service |
| latency-fall | phase 0.055 UI, contiguity FAIL | no loss of frame, no event in service |
| lost-frame | one lost frame met, three lost frames FAIL | one frame: 0 events, loop error move 252 against 253 before, 131 fill errors of 256 fill bits on circuit 0 |
| link-loss | service within 2 s met, contiguity FAIL | slip-free service 29.8 ms after the return |
| step-pair | FAIL | loss of frame 1.5 ms after the second switch, 820 UI (E1) and 618 UI (DS1) |

## Planted faults

Two options plant the plan's rules into the model, and `make -C model test` requires the named bar to fail with the option and to pass without it.

| Run | Specification's rule | Planted rule |
|---|---|---|
| latency-fall, phase move | 0.055 UI, pass | window closed ten frames after the switch: 16 outliers, loss of frame at 2.5035 s, 2,048 UI, FAIL |
| lost-frame, one frame, loop error move | 252, pass | fill rule off: 65,529 (256 bits), FAIL |
| lost-frame, one frame, slips | 0 events, pass | fill rule off: discontinuity of 256 bits on every circuit, FAIL |

The sinks were also shown to fail on bad output in `model_test`: one flipped TDATA bit fails the exactness bar (1 mismatched bit), and a TCLK held low for 200 cycles fails the slip bar. `check_bar.sh` fails on a missing report, a missing bar line and a verdict other than the expected one.

## What failed, and why

- **Stale output at AIS removal.** The first landing pass after the anchor re-centers at frame `n` + 10 with only 11 frames written since the anchor, and AIS is removed one landing later. The reader is then still 596 bits (E1) or 450 bits (DS1) short of the anchor frame, and 628 bits at 1 ms latency. At start-up those bits are RAM content. After a link loss they are pre-loss bits, followed by a jump by the length of the loss. AIS should be held until the reader has passed the first bit written after the anchor, for example by removing it at the fourth landing pass instead of the second, or by re-centering at frame `n` + 13 or later.
- **Reader address after a long loss.** The loss of 0.5 s is more than 2^19 bits in both modes, so `fill` wraps and `base` moves 2^20 away from the true move. 2^20 is 16,384 modulo 73,728, so the reader lands among old data and sends 39 ms of pre-loss bits (29.8 ms in link-loss, where only E1 exceeds 2^19 bits) before a jump. A re-center could reload the reader address from the writer's address instead of moving it by `e` >>> 8.
- **Three lost frames.** Instants run about 8 cycles ahead of `frame_valid`, so three lost frames let four instants pass and `missing` reaches 4. Loss of frame was declared at 3.200717 s. The rule should count to 5, or count missing frame numbers.
- **Second step 33 frames after the first.** Its announcement fell entirely in the first step's open window and was ignored, so its 0.6 ms latency fall was taken as drift. The tracker should hold a second announced switch while the window is open.
- The slip counter also counts the first landing after every anchor, 1 or 2 per circuit in the fade, because the buffer was empty or stale.

## Not run

The RTL was not part of these runs, so nothing here says that the RTL matches the model. The fade was run at +100 ppm of far reference only, and no other offset or seed was tried.
