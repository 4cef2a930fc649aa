# SDRAM controller out of context, grade 8

`flow/ooc_sdram.sh 8 <seed>` lints `sdram_controller`, synthesizes it and places and routes it alone on the LFE5U-85F CABGA381 against 133 MHz, a third above the 100 MHz of `mem_clk`. A seed takes about 15 s.

## Closing the decision path

The first version chose the command, popped the write data and updated the claims and bank timers in one cycle, straight from combinational decisions, and missed the target:

```
ERROR: Max frequency for clock 'clk': 110.50 MHz (FAIL at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source write_claimed_TRELLIS_FF_Q_10.Q
...
Info:      setup  0.00  9.05 Source write_claimed_TRELLIS_FF_Q_9.DI
```

The room check of the head command ran through `command_ready` and `accept` back into the claim adder. Registering the check (safe, because the head only changes after an accept and an accept fills the next-command slot) moved the worst path to the burst decision feeding the write-data pop (103.4 MHz). An issue register between the decision and the output register took the pop off the decision path, 131.1 to 140.4 MHz over four seeds. The zero tests of the bank, bus and tRRD timers then became registered flags and the last-burst compare a register, which is exact because no burst is chosen in the cycle after a burst, a promote or a length decode. That exposed the read descriptor's decode (add, shift, clamp and the reserve adder in one cycle, 96.2 MHz), which now takes three steps: length - 1 at capture, a clamp by compares and bit selects, and the burst count and reserve release a cycle later. The change costs nothing on the bus, since a read has at least three bursts and its count is needed only at the third.

| Version | LUT4 | FF | Fmax seed 1 (MHz) | Seeds 2 to 4 (MHz) |
|---|---|---|---|---|
| one-cycle decision | 348 | 426 | 110.5 | not run |
| registered room check | not read | not read | 103.4 | not run |
| issue register | 353 | 461 | 138.5 | 140.4, 132.8, 131.1 |
| timer flags, registered last burst | not read | not read | 96.2 | not run |
| three-step length decode | 458 | 506 | 175.2 | 172.7, 168.7, 191.5 |
| level with the head word, reset gating | 436 | 506 | 177.7 | 180.9, 179.2, 175.0 |

The worst path of the last version runs from `cur_valid` through the burst decision into a bank timer:

```
Info: Max frequency for clock 'clk': 174.98 MHz (PASS at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source cur_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.72 Source bank_wait[0]_TRELLIS_FF_Q_1.M
Info: 1.99 ns logic, 3.73 ns routing
```

Lint with `verilator --lint-only -Wall` is clean and Yosys `read_slang` parses the file. The unit uses no block RAM.

## Write queue

Reads now pass writes that wait for their data (SDRAM notes, Reads ahead of writes). The controller gained a write queue of four entries with a slot compare for the read at the head, and a write is confirmed or set aside in its second cycle in nxt. The first version decided a write in its first cycle in nxt, straight from the data check, and used a shift register for the queue:

| Version | LUT4 | FF | Fmax seed 1 (MHz) | Seeds 2 to 4 (MHz) |
|---|---|---|---|---|
| in order (before) | 436 | 506 | 177.7 | 180.9, 179.2, 175.0 |
| write queue, decision in the first cycle | 859 | 663 | 138.9 | not run |
| registered decision, queue with a head pointer | 636 | 583 | 165.8 | 157.2, 161.1, 170.4 |

The data check of the first version fed the claim adder, the queue and the head check in one cycle, which left only 4% of margin. The last version's worst path on seed 4 runs from the queue's head pointer through the data check of the oldest queued write into its registered go flag:

```
Info: Max frequency for clock 'clk': 170.36 MHz (PASS at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source queued_head_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.87 Source queued_go_TRELLIS_FF_Q.DI
Info: 2.36 ns logic, 3.51 ns routing
```

The controller grows by 200 LUT4 and 77 FF. Lint is clean. The SDRAM tests pass on the last version with efficiencies of 96.8 to 97.3% (96.6 to 97.3% in order), and their planted faults are all caught.

## Checks seen to fail

- A copy of the flow with a 190 MHz target stopped in nextpnr with `Max frequency for clock 'clk': 177.68 MHz (FAIL at 190.01 MHz)` and exit status 1.
- A copy of the flow on a controller with one undriven signal printed `FAIL lint` and exited with status 1, although the place and route passed.

## Not run

Grade 7, the controller with its pad layer and the queue unit, and the whole design were not placed. nextpnr does not time the pins, so the interface timing rests on the budget in the SDRAM notes.

## LUT count

Two changes took the controller from 753 to 714 LUT4, counting two for each CCU2C as the whole-design run does (549 to 554 LUT4, 102 to 80 CCU2C). The read descriptor's length is now tested against 60 and 2,000 bytes by bits when it is captured, and only its low 11 bits are decremented, in place of a 17-bit subtraction and two compares. Both write checks now compare their words with one difference, `wdata_level` less the words claimed, in place of two sums. The SDRAM tests and their planted faults pass on each.

The flow now synthesizes without wide LUTs, as the whole design is synthesized, and prints the CCU2C, the placed COMB and the RAMW cells. On the source before these changes it gives 549 LUT4, 863 COMB and 169.3 MHz on seed 1.

| Version | LUT4 | CCU2C | COMB | FF | Fmax seed 1 (MHz) | Seeds 2 to 4 (MHz) |
|---|---|---|---|---|---|---|
| write queue (before) | 549 | 102 | 863 | 583 | 169.3 | not run |
| length by bit tests | 556 | 86 | not read | 579 | 159.4 (wide LUTs) | not run |
| shared write room | 554 | 80 | 812 | 579 | 147.6 | 167.6, 164.6, 164.3 |

The worst path on seed 4 runs from `cur_burst` through the burst decision into a bank timer's enable (6.09 ns, 1.84 ns of it logic). The row and the word count of the write queue sit in six DPR16X4, as before.

A write queue without its row field, which follows from the class and the slot, saved 16 flip-flops and no LUT4. It was not taken, because the planted swapped-row fault then shows as a data mismatch before the bench's row check, and the planted run fails on its expected message.

The new summary stopped with `synthesis statistics have no CCU2C count` and with `no TRELLIS_COMB in utilization`, exit status 1, on copies of the final reports with that line or entry taken out.

Not run: grade 7, and the Ethernet core through this flow (`flow/ooc_sdram.sh 8 1 ethernet_core`).
