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
