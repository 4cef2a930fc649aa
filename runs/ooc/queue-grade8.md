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

## Result

| Unit | LUT4 | FF | DP16KD | fmax first (MHz) | fmax now (MHz) |
|---|---|---|---|---|---|
| gfp_encapsulator | 740 | 173 | 0 | 172.6 | 172.6 |
| gfp_delineator | 1,648 | 707 | 0 | 85.9 | 107.7 |
| queue_manager | 1,197 | 1,190 | 4 | 119.1 | core 110.6, mem 176.7 |
| queue_unit | 4,529 | 2,595 | 6 | core 43.5, mem 152.4 | core 105.6, mem 176.6 |

Seed 2 (`flow/ooc_queue.sh 8 2`) also meets every target: the whole unit reaches 109.1 MHz on `core_clk` and 178.5 MHz on `mem_clk`, the delineator 110.4 MHz and the manager alone 105.4 MHz on `core_clk`.

LUT4 is Yosys's count; nextpnr packs the whole unit into 5,585 LUT4 with the RAM and carry cells. The six block RAMs are the write-data FIFO (two), the read-data FIFO (two) and the prefetch FIFO (two). The unit's worst `core_clk` path now runs from the write-data FIFO's write pointer through the ring-loss detect and the read-data take into the read-data block RAM's clock enable (9.47 ns). The worst `mem_clk` path is the write-data FIFO's own fetch (5.66 ns), because both memory-side levels leave the queue unit from registers.

The customer's table gives the classifier, the eight queues and the SDRAM controller 4,800 LUTs and 24 block RAMs together. The queue unit alone takes 4,529 LUT4, so the three together will be over the LUT budget. The largest parts are the delineator (four candidate header checks, the word-wide CRC-32 and two byte gatherers) and the ring table of eight entries with its stage-2 arithmetic. The block RAMs are well inside the budget.

## Checks seen to fail

- The flow failed on the real design three times above, with `FAIL queue_unit: core_clk 43.5 MHz below 100 MHz` and then 85.0 MHz, and exit status 1.
- The bring-up bench (`rtl/queue/bringup/run.sh`, about 2 minutes) passes, and fails on each of three faults planted one at a time in copies of the RTL under `build/queue/mutant/`:

| Fault | Bench result |
|---|---|
| read-after-write bypass off | `completion out of order`, then `read of an unwritten slot word` |
| commit stall off (a dequeue never cancelled) | `read of an unwritten slot word` |
| descrambler shifts one bit too many after a one-byte group | `errors on a clean line` |

## Not run

Grade 7, seeds other than 1 and 2, and the unit inside the full design were not run. Timing between the two clocks is not analyzed by nextpnr, and the crossings rely on `async_fifo` alone.
