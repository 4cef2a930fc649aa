# Queue unit out of context, grade 8

`flow/ooc_queue.sh 8 1` synthesizes and places `gfp_encapsulator`, `gfp_delineator`, `queue_manager` and the whole `queue_unit` alone on the LFE5U-85F CABGA381, with 100 MHz on `core_clk` (75 MHz in the design) and 133 MHz on `mem_clk` (100 MHz), a third of margin on each. The single framers get the same 100 MHz on their `clk`. The run takes about 5 minutes. It fails when a clock misses its target, when a figure is missing from a report, or when `verilator --lint-only -Wall` of the unit prints anything.

## First runs

The first delineator assembled the frame, stepped the CRC-32 and released the held last word in the cycle after descrambling. Its worst path ran from the payload stage through the start-of-frame muxes, the CRC word gather and the CRC matrix:

```
ERROR: Max frequency for clock 'clk': 85.85 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source payload_valid_TRELLIS_FF_Q.Q
```

We moved the descrambler into its own register stage, registered the gathered CRC word and stepped the CRC in the stage after it, and compared the remainder from the register in the cycle that releases the last word. The frame's other words now wait two cycles in a delay line, so the last word, which leaves on the FCS verdict, still falls between its own frame and the next one. The delineator alone went to 107.7 MHz.

The whole unit then ran at 43.5 MHz. The counter sums went through `counter_merge` with 28 inputs, whose rotating search is one chain through every input:

```
Warning: Max frequency for clock 'core_clk': 43.49 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source counters.merge.last_TRELLIS_FF_Q_4.Q
```

A scan that visits one source a cycle replaced it (the whole unit went from 5,216 to 4,007 LUT4) and the unit then ran at 85.0 MHz. Its worst path began at the encapsulator's word count, went through the prefetch FIFO's frame start into the count of purged frames and on through the lost-frame sums into the counter adders. The lost counts are now formed from registers over two cycles after a ring loss, and the purged count is held in the prefetch FIFO from the cycle after the purge. The unit met both clocks after that, at 4,529 LUT4. We have not found why the count rose again by 522 from the 4,007 of the run before; synthesized alone, the counter sums take 717 LUT4 and the prefetch FIFO 220, which with the three parts in the table adds up to the whole.

## Block RAM outputs

Two later changes brought the unit back under its target. A check that drops a frame whose descriptor disagrees with its word count, with its loss counted at once, gave 96.1 MHz, and registering each payload word in the encapsulator gave 94.8 MHz. Both worst paths started at a block RAM's data output, which takes about 4.2 ns without its output register:

```
Info:   clk-to-q  4.26  4.26 Source prefetch.memory.0.0.DOB13
Info:   clk-to-q  4.10  4.10 Source manager.rdata_fifo.block.memory.0.1.DOA10
```

The first ran from the prefetch store through the scrambler and the packer, the second from the read-data FIFO through the frame check into the counter adders. The encapsulator now loads each payload word into a register of its own before the scrambler, taking only words of the frame being sent, and starts a frame only when that frame's first word is at the FIFO head, so the payload still follows its header without a gap. The read word is registered once after the read-data FIFO, and the damaged-frame count leaves the prefetch FIFO from a register.

## Result

| Unit | LUT4 | FF | DP16KD | fmax first (MHz) | fmax now (MHz) |
|---|---|---|---|---|---|
| gfp_encapsulator | 835 | 215 | 0 | 172.6 | 164.4 |
| gfp_delineator | 1,648 | 707 | 0 | 85.9 | 107.7 |
| queue_manager | 1,219 | 1,238 | 4 | 119.1 | core 122.5, mem 175.3 |
| queue_unit | 4,163 | 2,701 | 6 | core 43.5, mem 152.4 | core 111.3, mem 154.3 |

Seed 2 (`flow/ooc_queue.sh 8 2`) also meets every target on the same source: the whole unit reaches 109.7 MHz on `core_clk` and 156.9 MHz on `mem_clk`, the delineator 110.4 MHz and the manager alone 122.6 MHz.

LUT4 is Yosys's count; nextpnr also counts the LUTs inside the RAM and carry cells. The six block RAMs are the write-data FIFO (two), the read-data FIFO (two) and the prefetch FIFO (two). The unit's worst `core_clk` path now runs from the prefetch FIFO's write pointer through the frame check into a tag (8.98 ns). The worst `mem_clk` path is inside the write-data FIFO's pointer synchronizer (6.48 ns), because both memory-side levels leave the queue unit from registers.

The customer's table gives the classifier, the eight queues and the SDRAM controller 4,800 LUTs and 24 block RAMs together. The queue unit alone takes 4,163 LUT4, so the three together will be over the LUT budget. The largest parts are the delineator (four candidate header checks, the word-wide CRC-32 and two byte gatherers), the ring table of eight entries with its stage-2 arithmetic, and the 28 pending counter sums (717 LUT4 when synthesized alone). The Yosys count moved by up to 500 LUT4 between runs of nearly the same source, which we have not explained. The block RAMs are well inside the budget.

## Grade 7

One run at grade 7 (`flow/ooc_queue.sh 7 1`), made before the block RAM changes, reached 81.0 MHz on `core_clk` and 137.2 MHz on `mem_clk`, with the delineator alone at 99.2 MHz. That is above the 75 and 100 MHz of the design but without the third of margin.

## Checks seen to fail

- The flow failed on the real design in every run above that missed a target: the delineator at 85.9 MHz stopped it inside nextpnr (before `--timing-allow-fail` was added), and the whole unit at 43.5, 85.0, 96.1 and 94.8 MHz gave `FAIL queue_unit: core_clk ... below 100 MHz` from the summary, each with exit status 1.
- The bring-up bench (`rtl/queue/bringup/run.sh`, about 2 minutes) passes on the final source, and fails on each of four faults planted one at a time in copies of it under `build/queue/mutant/`:

| Fault | Bench result |
|---|---|
| read-after-write bypass off | `completion out of order`, then `read of an unwritten slot word` |
| commit stall off (a dequeue never cancelled) | `read of an unwritten slot word` |
| descrambler shifts one bit too many after a one-byte group | `errors on a clean line` |
| prefetch frame check off | `eth_valid dropped` once a damaged descriptor is read back |

## Stray returns, hunted frames and the write queue

Three changes went into the unit together. The queue manager checks every completion and read frame against the slot its ring expects and drops and counts the rest (a count of reads out and a release pointer per ring), and gates `rx_ready` with `core_rst`. The delineator delivers the frame behind a header found in hunt and seeds the descrambler from the line bits ahead of it, which takes two more words of line history, the syndrome of every candidate and a one-bit idle test per candidate. The SDRAM controller's write queue is outside this flow (see the SDRAM run record).

The first delineator version tested the four bytes ahead of each candidate for up to two bit errors with a population count and compared the failed header's corrected `PLI` with 16 constants. It took 2,477 LUT4 at 110.4 MHz. A one-bit idle test built as a tree of pairs, taken from the previous word's candidate at the same place, and a weight test in place of the `PLI` compares brought it to 2,057 LUT4. The whole unit on seed 1, before and after:

| Unit | LUT4 before | LUT4 after | FF after | fmax before (MHz) | fmax after (MHz) |
|---|---|---|---|---|---|
| gfp_encapsulator | 835 | 835 | 215 | 164.4 | 164.4 |
| gfp_delineator | 1,648 | 2,057 | 925 | 107.7 | 110.5 |
| queue_manager | 1,219 | 1,455 | 1,343 | core 122.5, mem 175.3 | core 128.7, mem 172.3 |
| queue_unit | 4,310 | 5,025 | 3,040 | core 108.9, mem 170.3 | core 109.3, mem 172.2 |

The "before" row of the whole unit is a run of the previous commit in this session. It differs from the 4,163 LUT4 above by the run-to-run spread of the Yosys count noted there. The worst `core_clk` path of the unit is still in the delineator's frame assembly:

```
Info:   clk-to-q  0.40  0.40 Source delineator.clear_length_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  9.15 Source delineator.out_gather_TRELLIS_FF_Q_23.M
Info: 3.29 ns logic, 5.86 ns routing
```

The queue tests, their planted faults and the bring-up bench pass on the new source. The queue tests' header-error case now loses 22 frames for 22 planted header errors, where it lost 44 before. Two benches that are not committed gave these results on the previous commit and on the new source:

| Bench | Previous commit | New source |
|---|---|---|
| 40 `core_clk` resets alone under SDRAM traffic | fails: `used` reaches 4,095, `reads_out` 3, commit passes write, `rx_ready` high in 23 reset cycles | passes: 75 stray returns counted, `reads_out` at most 2, `used` at most 104, `rx_ready` never high in reset |
| profile 0, class 0 at 2,000 bytes and 1 Gb/s, class 7 at 64 bytes every 2.24 us, 3 ms | 682 of 1,339 class-7 frames sent, 72.8% idles | 1,320 of 1,339 sent, 29.2% idles |

The reset bench also fails on the queue unit with the controller of the previous commit only in its last check, the class-7 rate after a reset of both clocks (38 frames in 200 us), because that controller still holds reads behind writes.

## Not run

Grade 7 after the block RAM changes, seeds other than 1 and 2, and the unit inside the full design were not run. Timing between the two clocks is not analyzed by nextpnr, and the crossings rely on `async_fifo` alone.

## LUT count against the customer's estimate

The customer's table gives the classifier, the eight queues and the SDRAM controller 4,800 LUTs. The classifier sits in the MAC receivers, so we hold the figure against `queue_unit` and `sdram_controller`, counted as the whole-design run counts them: Yosys LUT4 without wide LUTs plus two for each CCU2C, with the distributed RAM (DPR16X4) apart. On the source before this work the two took 6,432 (the whole-design run at ff61a73 gave 6,423 for the row).

We synthesized every part alone with `synth_ecp5 -nowidelut` and traced the CCU2C cells to their source lines. The delineator held the largest share: the CRC-32 word network (222 LUT4 alone), the four syndromes (123), the four idle tests, the input gearbox (191), a shift by the header position and two 56-bit byte gatherers for the CRC and the transmitter words. The counter sums took 878, mostly in 24 registered sums with their adders and the 30-way multiplexer. The manager's ring table took about 300 in flip-flop enables and read multiplexers, and the lost-frame counts 16 carry chains for an event that happens at a `mem_clk` reset.

Each change below passed the queue tests and their planted faults, the bring-up bench, the five review cases and the review's planted faults, the SDRAM tests and their planted faults, and the Ethernet core bench, before its commit. The one-flag counter change was tested together with the encapsulator's output pair, which we took later, when it had passed again with the shared stray sum. The last controller change was tested with the SDRAM tests alone. The final source passed the whole list once more.

| Change | Part | Before | After |
|---|---|---|---|
| refusals and lost frames as running totals in distributed RAM, lost counts one class a cycle | queue unit | 5,679 | 5,305 |
| release pointers in distributed RAM, releases in flight taken off in one subtraction, one adder for `used` and one for the total | queue unit | 5,305 | 5,064 |
| `write`, `commit` and `read` of the rings in distributed RAM, `used` and a waiting flag per ring in registers | queue unit | 5,064 | 4,763 |
| PLI range of 64 to 2,000 by bit tests | queue unit | 4,763 | 4,703 |
| read length of 60 and 2,000 bytes by bit tests | controller | 753 | 728 |
| frame words taken from the line window at the header's position, CRC words moved back by the padding | queue unit | 4,703 | 4,269 |
| demapper bytes written into the lanes of the gathered word | queue unit | 4,269 | 4,168 |
| one live flag per RAM-held counter source | queue unit | 4,168 | 4,080 |
| both write checks share the unclaimed data | controller | 728 | 714 |
| a purge restarts the prefetch read side at its held word (timing, below) | queue unit | 4,080 | 4,136 |
| output pair of the encapsulator written and read in turn | queue unit | 4,136 | 4,093 |
| stray completions and stray read frames in one sum | queue unit | 4,093 | 4,061 |

Per part, alone (LUT4 plus two per CCU2C):

| Part | Before | After | FF before | FF after | DPR16X4 before | DPR16X4 after |
|---|---|---|---|---|---|---|
| gfp_encapsulator | 680 | 648 | 215 | 217 | 0 | 0 |
| gfp_delineator | 1,988 | 1,424 | 925 | 744 | 0 | 0 |
| queue_manager | 1,846 | 1,348 | 1,343 | 1,030 | 10 | 22 |
| prefetch_fifo | 352 | 338 | 226 | 226 | 0 | 0 |
| queue_counters | 878 | 314 | 476 | 125 | 0 | 24 |
| queue_unit | 5,679 | 4,061 | 3,214 | 2,392 | 10 | 46 |
| sdram_controller | 753 | 714 | 583 | 579 | 6 | 6 |
| queue unit and controller | 6,432 | 4,775 | 3,797 | 2,971 | 16 | 52 |

By the whole-design count the queue unit and the controller now meet the estimate, with 25 LUT4 to spare. That margin is about half the spread of a Yosys run on slightly different source: the purge change, which takes an adder out of the prefetch FIFO, moved the flattened unit up by 56. The distributed RAM grew from 16 to 52 DPR16X4, each of which occupies LUT positions of its slices. nextpnr's placed count, which holds those positions and other cells that Yosys does not count as LUT4, went from 7,036 to 5,379 TRELLIS_COMB (queue unit 6,173 to 4,567, controller 863 to 812), and by that count the row is still 579 above 4,800. We did not break down the difference between the two counts.

The frame words in the delineator rest on two facts that the design notes now give: a frame's word `i` ends at its header's byte position in the (`i` + 1)th line word after the header, and a frame's last word ends at or before the next header's last byte, so the descrambler, the CRC and the transmitter see whole frame words and two frames never share a line word. The header error case of the queue tests still loses 22 frames for 22 planted header errors.

The flow now synthesizes without wide LUTs, as the whole-design flow does, and prints the CCU2C, the placed COMB and the RAMW cells besides LUT4. With wide LUTs the count moved by hundreds for small changes (the encapsulator went from 835 to 1,042 LUT4 for a change that took 32 off its count without wide LUTs), which explains the spread noted above. Without wide LUTs the source before this work misses its target on seed 1:

```
queue_unit           4505   3214      6  core_clk 94.4, mem_clk 152.0
FAIL queue_unit: core_clk 94.4 MHz below 100 MHz
```

Before the purge change the source met every target on seed 1 (106.5 MHz on `core_clk` without wide LUTs, 114.9 MHz with them) but missed on seed 2:

```
queue_unit           3446    317   4590     46   2398      6  core_clk 99.2, mem_clk 144.6
FAIL queue_unit: core_clk 99.2 MHz below 100 MHz
```

That path ran from the prefetch FIFO's write pointer through the encapsulator's word load, the FIFO's fetch decision, the read pointer's increment and the purge's restart point, back into the write pointer (10.08 ns, two carry chains in it). The restart point is the read pointer less one when a word is held and not taken, and such a word rules out a fetch, so it is now formed from the read pointer and the held word alone. The final source meets every target on both seeds:

```
unit                 LUT4  CCU2C   COMB   RAMW     FF DP16KD  fmax (MHz)
gfp_encapsulator      606     21    666      0    217      0  clk 174.0
gfp_delineator       1380     22   1442      0    744      0  clk 108.9
queue_manager         974    187   1614     22   1030      4  core_clk 113.4, mem_clk 148.8
queue_unit           3435    313   4567     46   2392      6  core_clk 106.3, mem_clk 145.8
```

| Seed | queue_unit core_clk | queue_unit mem_clk | gfp_delineator | queue_manager core_clk, mem_clk |
|---|---|---|---|---|
| 1 | 106.3 | 145.8 | 108.9 | 113.4, 148.8 |
| 2 | 110.8 | 157.0 | 111.7 | 106.5, 159.6 |
| 3 | 104.4 | 152.5 | 114.4 | 109.1, 148.8 |
| 4 | 107.1 | 158.0 | 115.9 | 104.9, 158.9 |

The `core_clk` margin is therefore 4 to 11% above the target. Before this work the unit reached 109.9 MHz on seed 1 with wide LUTs and 94.4 MHz without them. The worst `core_clk` path on seed 1 runs from the delineator's `next_end` through the header decision into the load of `frame_left` (9.41 ns, 3.03 ns of it logic), on seed 2 from the prefetch FIFO's write pointer into its read pointer (9.02 ns). The worst `mem_clk` paths are in the write-data FIFO's read side and pointer synchronizer.

Tried and not taken:

- The encapsulator's output pair written as an array became eight DPR16X4, so it is written as two registers.
- The SDRAM write queue without its row field (the row follows from the class and slot) saved 16 flip-flops and no LUT4, and it changed how the planted swapped-row fault shows: the queued writes then land on the right row and the bench reports a data mismatch before its row check, so the planted run fails on its expected message.
- A word count in the prefetch FIFO's frame check, in place of the pointer difference, left the CCU2C count as it was.
- Feeding the eight lost-frame counts through one adder would save about 100 more, but the queue tests' planted fault for uncounted prefetch losses edits the per-class sum line, which then must stay.
- Wider changes that we estimated at 50 to 100 each were left: a funnel packer in the encapsulator (the joined tail and header can make two words, and the output must not gap), sharing the descrambler seed's selection with the frame word selection, and a cheaper single-error syndrome test.

The new summary fails when a count is missing. Run on a copy of the final reports, it stopped with `queue_manager: synthesis statistics have no CCU2C count` when the CCU2C line was taken out of that part's statistics, and with `queue_unit: no TRELLIS_RAMW in utilization` when the RAMW entry was taken out of the unit's report, each with exit status 1. The flow without wide LUTs also failed on the source before this work (94.4 MHz, above).

On the final source the top-level Ethernet smoke case passes (`TOP_ETH_BUILD=build/queue_lut/top bash tests/top_eth/run.sh smoke`, 69 s to build and 315 s to run), with 48 of 49, 47 of 47, 55 of 55 and 48 of 49 frames delivered per direction and port, the two missing frames cut by the receive resets of the case, and no queued frame lost. The four-state smoke run of the whole design under Icarus passes its 16 us. Both were built from the shared working tree, whose top-level bench had changes of another unit that were not yet committed.

Not run: grade 7, and the whole design through place and route, so the whole-design count of this source is not measured.
