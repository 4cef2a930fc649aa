# E1 frame search at b62e5ad

These are the framer bench's E1 search cases (`e1_imitation`, `e1_crowd` and `e1_random`) on the framer RTL of 33211cc, whose `rtl/framer` equals e23cea8, and on that of b62e5ad. The 33211cc figures were taken when the cases were written, against the eight-slot search, and are copied here from the framer test plan of that time. We ran the b62e5ad set in the working tree at 358ea12, whose framer RTL equals b62e5ad, on two cores beside other jobs, with the build in `build/framer_dedup`:

```
FRAMER_BUILD=build/framer_dedup bash tests/framer/run.sh
FRAMER_BUILD=build/framer_dedup bash tests/framer/run.sh bad
FRAMER_BUILD=build/framer_dedup bash tests/framer/run.sh long
FRAMER_BUILD=build/framer_dedup JOBS=2 BUILD_JOBS=1 bash tests/framer/run.sh planted first_clean_phase_taken no_imitation_rule
```

The same tree also carried a change to the bench's line sources, which now share their bit clock (`tests/models/line_clock.sv`) and E1 time slot 0. The short and bad runs print the same lines with and without that change, times aside, and so do the logs of the bad inputs.

## Cause and fix

The eight-slot search took the first candidate to pass FAS, NFAS bit 2 and FAS. When the last two bits of time slot 31 are 00, the seven bits that end at NFAS bit 5 read 0011011, and that imitation's NFAS bit 2 is a payload bit. Met ahead of the true word it passes about once in 32, so the search aligned at bit 772, 259 bits early, and lost frame again. A payload with more than eight FAS-like words ahead of the true word also filled the slots, and the true word was taken only once a slot was free.

The search of e6766aa follows all 512 phases of the double frame in the search table and declares alignment once the leader, the first clean phase to pass FAS, NFAS bit 2 and FAS, is the only clean phase left, with its imitations set aside. b62e5ad writes the same logic in a form that Icarus takes.

## Results

| Case | Searches | Failed at 33211cc | Failed at b62e5ad | Slowest alignment at b62e5ad (line, egress bits) | Run at 33211cc, b62e5ad (s) |
|---|---|---|---|---|---|
| `e1_imitation` | 64 | 64 | 0 | 1,028, 1,028 | 5, 5 |
| `e1_crowd` | 64 | 62 | 0 | 1,028, 1,028 | 6, 5 |
| `e1_random` | 1,280 | 4 | 0 | 1,030, 1,031 | 31, 25 |
| `e1_random` long | 12,800 | 89 | 7 | 1,685, 1,540 | 259, 271 |

At 33211cc every `e1_imitation` search aligned at bit 772 or 773 on the imitation, showed RAI at bit 2,559 or 2,560 and loss of frame at bit 3,332 or 3,333, with 3 framing errors on the line monitor, 2 service faults from the egress monitor and, on CRC-4 lanes, the multiframe 47 frames after the false alignment. The `e1_crowd` searches aligned at bit 1,543 or 1,544, 1,262 to 1,540 bits after the start, or on lane 6 at bit 1,284 on a payload imitation that then lost frame. The two that passed (lane 4, second episode) had a payload word ahead of the placed ones that failed its NFAS bit 2 and freed a slot in time. The failed random searches were exactly those with an imitation that passes ahead of the true word and is wrong by bit 1,031 (4 and 89), each aligned at bit 772 or 773 and lost frame at bit 2,308 or 2,309. A further 8 and 102 searches met an imitation still right at bit 1,031, and none had more than eight candidates in check when the true word ended. Some lines at 33211cc:

```
FAIL circuit 8 egress e1_imitation 0: aligned at bit 772, frame 3 position 4, the true FAS word gives bit 1031, frame 4 position 7 (start at bit 4, frame 0 position 4)
FAIL circuit 8 egress e1_imitation 0: loss of frame at bit 3333, frame 13 position 5, 2561 bits after alignment
FAIL circuit 8 egress e1_imitation 0: RAI declared at bit 2559, frame 9 position 255 with the A bit at 0
FAIL circuit 8 line e1_imitation 0: 3 framing errors
FAIL circuit 8 egress e1_imitation 0: 2 service faults, 0 expected
FAIL circuit 0 line e1_imitation 0: multiframe aligned 47 frames after the frame
FAIL circuit 9 line e1_crowd 0: aligned 1533 bits after the start at bit 10, frame 0 position 10, bound 1030
FAIL circuit 11 line e1_random 9: aligned at bit 773, frame 3 position 5, the true FAS word gives bit 1031, frame 4 position 7 (start at bit 109, frame 0 position 109)
```

At b62e5ad the short run passes, 7 of 7 runs (2 min 58 s with the build), and the random searches meet the same imitations as before:

```
summary: 1056 checks, 0 failures, 7 ticks, 1470867 cycles
PASS tb_framer e1_imitation (run 5 s)
summary: 1056 checks, 0 failures, 7 ticks, 1470867 cycles
PASS tb_framer e1_crowd (run 5 s)
search e1_random: 1030 line and 1031 egress bits to the slowest alignment, bound 1030
search e1_random: 1280 searches, 4 with an imitation that passes before the true word and fails by the true alignment, 8 with one still right at it, 0 with more than 8 candidates in check at the true word, 160 with A = 1
summary: 10037 checks, 0 failures, 41 ticks, 8258706 cycles
PASS tb_framer e1_random (run 25 s)
```

The bad run catches all nine bad inputs (110 s from a built bench). The long set ends with 16 passed and 1 failed in 13 min 26 s. The lane scenarios (843 checks, 90.5 million cycles), the three searches, `e1_imitation`, `e1_crowd`, the CRC-4 loss run and the nine bad inputs pass, and `e1_random` fails. The run is now listed as the miss `framer_long_e1_random`, which the runner reports only while every failure line is on the 1,030-bit bound; a second long run with the list gave `MISS tb_framer e1_random: fails as listed in tests/known_misses.txt` with the other sixteen passing, and a listed short run that passes was reported as `FAIL tb_framer e1_random: passes but is listed as a miss`. The failure lines:

```
FAIL circuit 3 line e1_random 55: aligned 1382 bits after the start at bit 162, frame 0 position 162, bound 1030
FAIL circuit 3 egress e1_random 55: aligned 1430 bits after the start at bit 113, frame 0 position 113, bound 1030
FAIL circuit 2 line e1_random 198: aligned 1458 bits after the start at bit 339, frame 1 position 83, bound 1030
FAIL circuit 9 line e1_random 206: aligned 1685 bits after the start at bit 115, frame 0 position 115, bound 1030
FAIL circuit 9 egress e1_random 206: aligned 1375 bits after the start at bit 422, frame 1 position 166, bound 1030
FAIL circuit 1 line e1_random 247: aligned 1402 bits after the start at bit 141, frame 0 position 141, bound 1030
FAIL circuit 1 egress e1_random 247: aligned 1540 bits after the start at bit 4, frame 0 position 4, bound 1030
search e1_random: 12800 searches, 89 with an imitation that passes before the true word and fails by the true alignment, 102 with one still right at it, 0 with more than 8 candidates in check at the true word, 1600 with A = 1
summary: 95916 checks, 7 failures, 412 ticks, 82512419 cycles
```

None of the 89 searches with an imitation wrong by bit 1,031 fails now. The seven failures fail the time check alone, and each lies in an episode whose NFAS word has Sa8 at 0 or Sa5 to Sa8 at 0011 (A and Sa4 to Sa8 of 100100, 011000, 011000 and 100011 in episodes 55, 198, 206 and 247), where the line framer note expects the search to wait for the imitating phase to fail. To see which phases made it wait, we ran a copy of the bench, not kept, that lists for every search beyond the bound each phase still clean at bit 1,031 by a replay of the sent bits, and the bit at which it fails:

| Episode | Monitors aligned at (bit) | Other phases clean at bit 1,031, failing at (bit) |
|---|---|---|
| lane 3, 55 | 1,544 and 1,543 | 55 at 1,079, 269 at 1,293 |
| lane 2, 198 | 1,797 (line only) | 260 at 1,796 |
| lane 9, 206 | 1,800 and 1,797 | 260 at 1,796, and for the egress monitor 150 at 1,174 |
| lane 1, 247 | 1,543 and 1,544 | 266 at 1,290 |

In episodes 198 and 206 the monitors aligned where phase 260 failed, as the note says. In episodes 55 and 247 they aligned only at the true phase's next FAS word, 250 to 254 bits after the last phase of the replay had failed. We did not trace that in the RTL. The bench's own G.706 search lists only candidates whose FAS word ends ahead of the true one, so it reported no candidate for lane 2 line and lane 9 egress, whose waiting phase lies behind it.

## Planted faults

Both planted faults of the search over every phase are caught (161 s for the two, with one build job each):

```
PASS no_imitation_rule: caught (FAIL circuit 11 egress e1_random 10: aligned 1241 bits after the start at bit 300, frame 1 position 44, bound 1030 (cycle 2271930))
PASS first_clean_phase_taken: caught (FAIL circuit 1 egress e1_random 4: aligned at bit 772, frame 3 position 4, before the true FAS word at bit 1031, frame 4 position 7 (start a)
```

`first_clean_phase_taken` gives 12 failed checks in the four searches with an imitation wrong by bit 1,031, each aligned at bit 772 or 773 and lost frame at bit 2,308 or 2,309, with 3 framing errors on the line monitor and 1 service fault from the egress monitor. `no_imitation_rule` gives 11 searches that aligned 1,045 to 1,279 bits after the start.

## Not checked

- The 33211cc figures were not run again here.
- `tests/framer/e1_search.sh` and its four planted faults were not run, nor the framer bench in Icarus.
- The sinks take no part in these cases, and a random search with an imitation still right at bit 1,031 is judged on its time alone.
- Why the monitors of episodes 55 and 247 waited for the true phase's next FAS word is not known.
