# E1 frame search with a limit, at 1839086

## Cause

The search of dd8d060 declared frame alignment only when one clean phase was left and it was the one completed phase, or when no clean phase was left. A payload that imitates the FAS in every double frame never fails a check, so two clean phases remain and neither rule fires. Time slot 1 at 11111111 (an idle channel) with Sa4 to Sa8 at 00110 does this: NFAS bits 4 to 8 and the first two bits of time slot 1 read 0011011, and that word's NFAS bit 2 is bit 4 of the true FAS word. Time slot 1 at 11011000 with Sa4 to Sa8 at 00000 does the same from NFAS bit 7. Both are legal G.704 signals, and the monitors of such a line showed loss of frame for good.

## Fix

1839086 adds a count of double frames to each monitor's state (five bits, saturating at 31). From the 15,873rd bit of the search, the first phase that is clean, has passed FAS, NFAS and FAS, and passes its FAS word again is taken at that word, whatever other phases are clean. Every search therefore aligns by the 16,384th bit (8.0 ms). Where two phases pass for good either may be taken, and on the imitation the monitor reads RAI from bit 5 of the true FAS word. The two earlier rules are unchanged, and a phase that matches by chance on a PRBS payload passes a double frame with a probability of at most 1/4, so it is still clean at the limit less than once in 2^58 searches.

## Results

The framer bench's new case `e1_steady` sends the two steady imitations on even lanes and time slot 1 at all ones with Sa at 11111 on odd lanes. `tests/framer/e1_search.sh` gained one run for each steady imitation. Both benches take the due bit and the due phase from their own G.706 search over every phase with the limit.

| Run | RTL | Searches on an imitating line | Aligned | At the limit, true / other phase | Worst bit |
|---|---|---|---|---|---|
| `e1_steady` | 987cfd6 | 96 | 0 | | |
| `e1_steady` | 1839086 | 96 | 96, at the due bit and phase | 13 / 83 | 16,127 |
| `e1_steady` long | 1839086 | 640 | 640 | 95 / 545 | 16,133 |
| `e1_search.sh 24`, steady 00110 | 987cfd6 | 768 | 0 within 20,000 bits | | |
| `e1_search.sh 24`, steady 00110 | 1839086 | 768 | 768 | 346 / 422 | 16,130 |
| `e1_search.sh 24`, steady 00000, CRC-4 | 1839086 | 768 | 768 | 339 / 429 | 16,133 |

```
FAIL circuit 2 line e1_steady 0: not aligned within 22995 bits of the start at bit 132, frame 0 position 132 (cycle 868695)
FAIL search e1_steady: no search met a steady imitation (cycle 5181482)
FAIL search e1_steady: no search at the limit took another phase (cycle 5181482)
```

The lines above are from 987cfd6. At 1839086 the framer bench passes short (9 runs), long (10 runs and 11 bad inputs) and bad, and `tests/framer/e1_search.sh 24` passes all 17 runs. The E1 search cases without a steady imitation (`e1_imitation`, `e1_crowd`, `e1_random`, `e1_spare_bits` and the 15 NFAS contents of the script) give exactly the figures of dd8d060, every search on the true phase, so the limit took no chance match. The planted rows without the limit and with a limit of 15 double frames fail in both runners: none of the searches of an imitating lane aligns, or all align near bit 7,700, before the due bit. The imitation rule row applies and is caught with the patch as regenerated at 6b1ef25. The bad input `steady_on_prbs` (time slot 1 left to the PRBS) fails on "no search met a steady imitation", and the A bit taken reversed fails on 83 monitors' RAI and 41 service faults.

Through the images at 1839086, the two-image framed bench passes (60 ms, 32 circuits, no alarm, CRC error or slip after acquisition) and the nine line fault cases pass (`tests/top_faults/run.sh all` from a clean archive). `make netlist-smoke`, `make pnr` and `make pnr-grade7` ran on the same archive (their records).

## Not checked

- No line case through the images carries a steady imitation, so the search limit is checked in the framer benches only.
- On a phase that the limit took, the benches do not judge CRC-4 counts or the multiframe.
- The non-E1 planted rows of the framer bench were not run again; their RTL lines are unchanged.
