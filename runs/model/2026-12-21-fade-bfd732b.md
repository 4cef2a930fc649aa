# Model fade and directed scenarios under the new recovery rules, 2026-12-21

We brought the recovery model up to the specification's current recovery rules and ran every named scenario again at commit bfd732b, built with `make -C model fade` (g++ 12, `-std=c++17 -O2`). The rules that changed are the anchor at 89,063 ticks with landing passes from frame `n` + 16, loss of frame at 5 missing instants (11 in the window), a later switch that extends an open window, counts modulo 589,824 and no slip check while `recenter` is set. The full fade took 223 s of wall time with its reference run in a second thread. `make -C model -j5 directed` took 69 s, `make -C model -j5 test` took 72 s and `fade-short` took 4.2 s.

## Full fade

The fade now meets every bar, the contiguity bar included. No circuit shows a slip, a bit error or an alarm at any of the 14 steps, and the slip counter stays at 0 on every circuit.

```
bar  output contiguous from every AIS removal: 0 events in all: pass
bar  settled within 1.0 ppm of the source: worst 0.057 ppm: pass
bar  link return at 12.000 s to slip-free service within 2.000 s: worst 2.30 ms: pass
bar  phase move at most 1.0 UI per step: worst 0.082 UI: pass
verdict PASS
```

The worst settled figure is -0.057 ppm on circuit 5 (E1, -50 ppm drifting at +0.1 ppm/s) in the last window. The worst step moves are 0.082 UI at the steps from 2 to 3 and from 1 to 0, on circuits 4 and 12, which is one to three `core_clk` cycles of output timing, as before.

## Before and after

The first record, "Model fade and directed scenarios, 2026-12-21", ran the earlier rules at commit 8439486.

| Run | Figure | First record | This record |
|---|---|---|---|
| fade | verdict | FAIL | PASS |
| fade | events after AIS removal | 32 (stale start of 596 bits at start-up, jump of 1,024,205 bits at 12.03 s) | 0 |
| fade | worst settled error | 0.043 ppm | 0.057 ppm |
| fade | worst phase move per step | 0.103 UI | 0.082 UI |
| fade | slip-free service after the link returns | 38.98 ms | 2.30 ms |
| fade | slips counted | 1 or 2 per circuit | 0 |
| fade-short | verdict, service after the return | FAIL (contiguity), 1.76 ms | PASS, 2.22 ms |
| lost-frame | three lost frames in a row | loss of frame at 3.200717 s, FAIL | no loss of frame, loop error move 255 against 512, PASS |
| latency-fall | verdict, phase move | FAIL (contiguity), 0.055 UI | PASS, 0.055 UI |
| link-loss | verdict, service after the return | FAIL (contiguity), 29.8 ms | PASS, 2.18 ms |
| step-pair | verdict, phase move | FAIL, loss of frame 1.5 ms after the second switch, 820 UI (E1) and 618 UI (DS1) | PASS, 0.055 UI, no loss of frame |
| fall-at-return | verdict | not scripted | FAIL (below) |

Each fault of the first record is gone, and each by its own rule:

- The stale output at AIS removal went with the anchor half a frame off the arrivals and the first landing pass at frame `n` + 16. Service now returns 17 frames after the first frame, so the return takes 2.2 ms instead of 1.8 ms.
- The 39 ms of pre-loss bits after the 0.5 s link loss went with counts modulo 589,824, which keep the reader's address exact after any outage.
- Three lost frames no longer declare loss of frame, because the limit is 5 missing instants and instants fall half a frame before the arrivals.
- In step-pair the second switch now replaces the first while its window is open, so the 0.6 ms latency fall 33 frames after the 1 ms rise is absorbed.
- No slip is counted at a re-center, because the check skips circuits whose `recenter` is set.

## Link return during a catch-up

The new `fall-at-return` scenario returns the link 0.6 ms and then 0.9 ms after the switch frame of a 1 ms latency fall is ready, while the modem still sends the old profile's frames. It fails.

```
event circuit 0 at 1.002626 s: discontinuity +104443 after 401 bits of service
event circuit 0 at 2.002776 s: discontinuity +104955 after 592 bits of service
event circuit 0 at 2.003963 s: AIS +0
bar  output contiguous from every AIS removal: 48 events in all: FAIL
bar  no loss of frame outside link loss: 1: FAIL
bar  link return at 2.001 s to slip-free service within 0.040 s: worst 2.91 ms: pass
```

The frames after the anchor arrive 78 us apart while the modem catches up, so frame `n` + 16 lands up to 1 ms earlier than the timeline expects. The re-center sets the fill to `V` as seen at that frame's instant, which then places the reader before the anchor frame. Every E1 circuit sends 400 and 592 pre-loss bits after AIS is removed, and every DS1 circuit 302 and 447, before the output jumps by the length of the loss. At the second return the anchor frame is also the last one to announce the switch. `switch_valid` is ignored while `locked` is clear, so the catch-up is taken as 16 outliers and loss of frame is declared 3.0 ms after the return. Service returns within 3 ms each time, so the requirement's 2 s limit holds. The specification's statement that the first bit sent was written after the anchor does not hold. The notes of the recovery model give two possible changes. Neither has been modelled.

## Checks seen to fail

- `make -C model test` still requires the planted rules to fail their bars. With `--old-window`, latency-fall moves 2,048 UI, and with `--no-fill`, lost-frame gives a loop error move of 65,529 and 16 events across one lost frame. Without the options they give 0.055 UI, a move of 253 and 0 events.
- Each new unit check in `model_test` was seen to fail on a copy of the model with one rule put back. These copies were built by hand in `build/model/planted/` and are not part of the repository.

| Rule put back | Unit checks that failed |
|---|---|
| limits 4 and 10 | fifth missing instant, three lost frames, four lost frames, instant with a frame, nine lost frames in the window |
| switch ignored while a switch is known | second switch holds the window (closed at `S` + 37 instead of `S` + 69) |
| slip check at re-center | no slip in the empty buffer, underrun counts one slip |
| counts modulo 2^20 | re-center base modulo 589,824, `rcount` wrap, and the clean short run (48 alignment failures) |
| anchor at 84,375 ticks, landings from `n` + 10 | anchor values, 15 stale frames, the loss-of-frame cycles, the landing and filter checks |
| instant counted in the cycle of a frame | instant with a frame leaves `missing` at 0 |

## Not run

The RTL was not part of these runs, so nothing here says that the RTL matches the model. The named scenarios ran at +100 ppm of far reference only. With a scratch driver that links the model library, we also ran `fade-short` at -100 and 0 ppm and switch pairs 34, 40, 47, 48, 49 and 60 frames apart, and all of them passed. Link returns 0.1 to 1.0 ms after a latency fall showed pre-loss output from 0.2 to 0.9 ms and a second loss of frame at 0.9 ms. Those runs are not in the repository apart from the two delays of `fall-at-return`.
