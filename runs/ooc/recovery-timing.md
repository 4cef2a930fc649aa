# Recovery channel out of context

Each unit and the whole `recovery_channel` were placed and routed alone with `flow/ooc_recovery.sh` (Yosys `read_slang` and `synth_ecp5`, then nextpnr-ecp5 `--out-of-context --85k --package CABGA381 --freq 100`), on grade 8 and on grade 7, with seed 1 for the units and seeds 1 to 3 for the last runs of the whole channel. The target is 100 MHz, a third above the 75 MHz core clock. A unit takes one to two minutes and the whole channel about seven.

## First runs

The first netlist of the whole channel reached 73 MHz on grade 8.

```
ERROR: Max frequency for clock 'clk': 73.22 MHz (FAIL at 100.00 MHz)
```

The path ran through three carry chains in one cycle of the frame tracker: the residual, the window's running sum and the closing offset. The tracker must finish a frame in its own cycle, because `trk_valid` and the new timeline appear in the next one and a frame may follow in any cycle. We therefore keep two derived registers, 8 x `offset` + `sum` and `offset` + `last_r`, so every update is one chain after the residual, and made every range test the sign of one subtraction against a register kept at the needed offset. The buffer read was registered twice with a two-word bypass, and the address division moved to three steps a stage.

The second run reached 97.9 MHz. The path ran from an NCO's carry register through the upper adder into the buffer's read address, 6.85 ns of it routing. Only TDATA needs the wrap in its own cycle, so the address now steps one cycle later, which no read can see.

The third run fell to 78.5 MHz. The landing check drove the arbiter's capture decision, and that decision enabled the 640 registers of the two `W` snapshot banks, with 2.1 ns routes to reach them. The banks now copy `W` in every cycle until a landing holds one, so their enables come from registers, and the landing range test became three sign tests.

## Later runs

```
fmax clk speed 8: 109.1 MHz    guard compare into the history read address
fmax clk speed 8: 108.1 MHz    address division, three 6-input steps a stage
fmax clk speed 8: 103.8 MHz    division by 9, steps mapped to carry chains
fmax clk speed 8: 110.6 MHz    division steps as tables
fmax clk speed 7:  93.7 MHz    history block output into the fill subtraction
```

Yosys adds collision logic around the history block to return the old value on a same-cycle read and write, which is the model's behavior, so the pass now takes its stage-0 frame from registers only. The buffers need no such logic, because their bypass registers serve every collision, and `(* no_rw_check *)` removes it there (about 45 LUTs and 50 flip-flops a buffer). The specification's counts modulo 589,824 added a reduction stage. The address jump is now divided by 9 on its upper 20 bits, each step a table of five inputs. Finally the history word is registered off its block before the fill subtraction, which used the engine's spare stage.

A variant of the tracker that added the correction to a register-based `instant` + `period`, with a separate 10-bit residual, was worse on both grades (109.6 and 94.8 MHz against 112.2 and 99.3 MHz) and was dropped.

The specification's hunt (four steady arrivals before the anchor) first took the tracker alone down to 101.4 MHz on grade 8, through a spacing subtraction, four LUT levels of range test and the anchor's enables on `instant`. The range test is now the sign of two subtractions against registers kept at the ends of the window (the last stamp plus 9,375 - 64 and + 64), which is exact over the whole 32-bit range. Writing the consecutive-frame equality as two sign tests as well gave 105.7 MHz against 107.1 MHz for the plain equality, within the noise, so the equality stayed. The whole channel gave 104.2, 98.9 and 95.1 MHz on seeds 1 to 3.

The hunt also made the anchor a late decision that selected the next value of almost every tracker register. Those values are not read before `locked` is set, so every hunt frame now loads them, and only `locked`, the known switch and the hunt count wait for the anchor. The tracker alone went from 100.2 to 110.9 MHz on grade 8, but the whole channel then missed 100 MHz on all three seeds, because the placer spread the tracker among the buffers.

```
fmax clk speed 8 seed 1: 91.1 MHz      tracker.first -> tracker.instant, 8.71 ns of routing
fmax clk speed 8 seed 2: 86.5 MHz
fmax clk speed 8 seed 3: 91.2 MHz
```

The channel's flow now keeps the tracker in one region of 24 x 24 tiles with a pre-place script, and then meets 100 MHz on grade 8 on every seed. The path moves to the landing guard, from the tracker's `latched` into the engine's start decision.

## Final figures

```
Info: Max frequency for clock 'clk': 101.65 MHz (PASS at 100.00 MHz)     grade 8, seed 1
Info: Max frequency for clock 'clk': 101.87 MHz (PASS at 100.00 MHz)     grade 8, seed 2
Info: Max frequency for clock 'clk': 105.70 MHz (PASS at 100.00 MHz)     grade 8, seed 3
ERROR: Max frequency for clock 'clk': 93.13 MHz (FAIL at 100.00 MHz)     grade 7, seed 1
Info:         TRELLIS_COMB:   14257/  83640    17%
```

| Unit | LUT4 + CCU2C (synth) | FF | DP16KD | fmax grade 8 | fmax grade 7 |
|---|---|---|---|---|---|
| `frame_tracker` | 1,108 + 710 | 830 | 0 | 110.9 MHz | 95.9 MHz |
| `filter_engine` | 1,890 + 233 | 3,325 | 0 | 139.6 MHz | 118.4 MHz |
| `elastic_buffer` (one) | 405 + 53 | 156 | 4 | 176.3 MHz | 142.3 MHz |
| `nco` (one) | 14 + 28 | 85 | 0 | 335.6 MHz | 279.5 MHz |
| `read_history` | 438 + 0 | 77 | 1 | 273.0 MHz | 239.2 MHz |
| `recovery_channel`, tracker region | 8,305 + 2,247 | 8,104 | 65 | 101.7, 101.9, 105.7 MHz | 93.1, 88.5, 90.3 MHz |
| `recovery_channel`, no region | | | | 91.1, 86.5, 91.2 MHz | 95.5, 79.9, 88.6 MHz |

The channel's figures are for seeds 1, 2 and 3, the units' for seed 1. The LUT column gives Yosys's LUT4 and CCU2C cells (a CCU2C holds two LUT4). nextpnr counts 14,257 TRELLIS_COMB cells for the whole channel, against the customer's estimate of 17,600 LUTs, and 32 TRELLIS_RAMW for the distributed RAMs of the tracker history and the loop state. The 65 block RAMs are the 64 of the buffers and one for the read-count history.

## What failed or went unchecked

- Grade 7 misses 100 MHz on every seed (88.5 to 93.1 MHz with the region). The path is the tracker's frame decision, which the specification fixes to one cycle: `trk_valid` and the new timeline must appear in the cycle after `frame_valid`, and a frame may follow in any cycle.
- Without the region, grade 8 misses too. The full design needs the same region, with the filter engine beside it.
- Out of context the inputs have no delay, so the tracker's paths from `frame_number` and `frame_stamp` will be longer in the full design by the demapper's clock-to-out and routing.
- The units were timed on seed 1 only, and figures move by several percent between netlists that differ little (the tracker alone gave 107.1 and 100.2 MHz for two logically equal forms of one test).

## Input stages

The first place and route of the whole design missed 75 MHz on one of two seeds in the tracker's frame decision, which ran from the history LUT RAM through the residual into loss of frame and the enable of `lof_count`. The specification now puts three register stages on every input of the channel and applies every rule to the inputs as they leave the third. Frames are at least 195 cycles apart, so the tracker forms a frame's residual and range tests while the frame is in the stages: the stamp less `offset`, `offset` + `last_r` and `offset` - `sum` in the first, the history read, the residual, `r` - `last_r`, `sum` + `r`, the \|`r`\| tests and the range tests in the second. Both outcomes of an instant and of a taken switch in the cycle before the decision are formed, and one is selected at the end of that cycle. The decision cycle keeps only the selection.

The same netlist met 100 MHz on grade 8 on all three seeds without the tracker's region, so the flow no longer sets one (`REGION=tracker` still does). The longest path moved into the second stage, from the frame number through the history read and the residual into the prepared residual register, and on seed 2 to the landing check into the engine's start decision.

```
Info: Max frequency for clock 'clk': 114.61 MHz (PASS at 100.00 MHz)     grade 8, seed 1
Info: Max frequency for clock 'clk': 119.80 MHz (PASS at 100.00 MHz)     grade 8, seed 2
Info: Max frequency for clock 'clk': 113.08 MHz (PASS at 100.00 MHz)     grade 8, seed 3
Info: Max frequency for clock 'clk': 103.37 MHz (PASS at 100.00 MHz)     grade 7, seed 1
ERROR: Max frequency for clock 'clk': 97.33 MHz (FAIL at 100.00 MHz)     grade 7, seed 2
ERROR: Max frequency for clock 'clk': 94.34 MHz (FAIL at 100.00 MHz)     grade 7, seed 3
Info:   clk-to-q  0.40  0.40 Source tracker.stage2_TRELLIS_FF_Q_85.Q     grade 8, seed 3
Info:      setup  0.00  8.84 Source tracker.measured_TRELLIS_FF_Q_3.M
```

| Unit | Before | After |
|---|---|---|
| `frame_tracker`, grade 8 / 7, seed 1 | 110.9 / 95.9 MHz | 122.3 / 103.6 MHz |
| `frame_tracker` LUT4 + CCU2C, FF | 1,108 + 710, 830 | 789 + 934, 1,569 |
| `filter_engine`, grade 8 / 7, seed 1 | 139.6 / 118.4 MHz | 136.0 / 115.7 MHz |
| `recovery_channel`, grade 8, tracker region | 101.7, 101.9, 105.7 MHz | not run |
| `recovery_channel`, grade 8, no region | 91.1, 86.5, 91.2 MHz | 114.6, 119.8, 113.1 MHz |
| `recovery_channel`, grade 7 | 93.1, 88.5, 90.3 MHz (region) | 103.4, 97.3, 94.3 MHz (no region) |
| `recovery_channel` TRELLIS_COMB, FF | 14,257, 8,104 | 14,510, 8,995 |

The stages and the prepared values cost about 900 flip-flops and 250 logic cells. The filter engine changed only in its reset (the hold pass of cycle 3 is requested from outside) and in the declaration of its pipeline array, and its figures moved within the noise.

## Whole design after the input stages

We then placed and routed the whole design once with `SEEDS="1 2" flow/pnr.sh 8` (no placement region for the recovery channel). The netlist came from the shared working tree at about 12:00, after commit 5961472 with the buffer's power-up loop of aefe819 and uncommitted host unit edits, so the run has no exact commit. Both seeds met every clock, and the worst `core_clk` path is no longer in the recovery channel. It runs from the link receiver's frame FIFO block RAM into the demapper's header CRC.

```
seed 1  Info: Max frequency for clock '$glbnet$core_clk': 83.57 MHz (PASS at 75.00 MHz)
seed 2  Info: Max frequency for clock '$glbnet$core_clk': 87.12 MHz (PASS at 75.00 MHz)
seed 1  Info:   clk-to-q  4.26  4.26 Source core.link_rx.frame_fifo.block.memory.0.0.DOB8
seed 1  Info:      setup  0.00  11.97 Source core.demap.header_crc_TRELLIS_FF_Q_14.DI
```

| `core_clk`, grade 8 | Seed 1 | Seed 2 |
|---|---|---|
| first whole-design run | 78.8 MHz | 74.1 MHz, missed |
| with the input stages | 83.6 MHz | 87.1 MHz |

The recovery channel took 12,849 LUT4 and 8,427 flip-flops by instance name, with 65 DP16KD and 32 DPR16X4. The floorplan script needs no region for it.

## What failed or went unchecked after the input stages

- Grade 7 still misses 100 MHz on seeds 2 and 3. The path is the history read and the residual's subtraction in the second stage. Reading the history one stage earlier, with the instant of that cycle as a second bypass, would take the LUT RAM (about 3 ns with its routing and output multiplexer) off that path, and has not been tried.
- The buffer, NCO and read-history units were not rerun, because the stages did not change their logic.
- The inputs of an out-of-context run have no delay, so the paths into the first stage are only judged in the whole design, where they did not limit either seed.
- The whole design ran on two seeds of grade 8 only, with stubs for the MACs, queues and SDRAM controller. nextpnr gives no hold analysis for ECP5, so hold was not checked.

## History read a stage early

With the keep bound at the anchor (e06d114), grade 7 missed 100 MHz on every seed, and seed 1 ended in the tracker's second stage, from the frame number through the asynchronous read of the history LUT RAM into the residual's subtraction. We now read the entry in the first stage and register it, so the second stage starts from a register.

A first form put the bypass for an instant of the same cycle in front of the register. Yosys's `memory_dff` takes that multiplexer for the write port's transparency, merges the register into a transparent read port, and `memory_libmap` can map such a port onto the DPR16X4 only by registering the address. The netlist then had the same asynchronous read in the second stage as before.

```
Checking read port `\tracker.history'[0] in module `\recovery_channel': merging output FF to cell.
    Write port 0: transparent.
Extracted addr FF from read port 0 of recovery_channel.tracker.history: $\tracker.history$rdreg[0]
```

The trial copy of this first form, which reached 99.1 to 101.0 MHz on grade 7, built the same netlist, and its seeds 1 and 3 still ended in the LUT RAM read. Its gain was placement noise. The committed form (e092659) registers the plain read, the instant's word and the address match, and selects after the register, so the port stays non-transparent and Yosys keeps the data register.

```
Checking read port `\tracker.history'[0] in module `\recovery_channel': merging output FF to cell.
    Write port 0: non-transparent.
Extracted data FF from read port 0 of recovery_channel.tracker.history: $\tracker.history$rdreg[0]
fmax clk speed 7 seed 1: 107.4 MHz
fmax clk speed 7 seed 2: 107.2 MHz
fmax clk speed 7 seed 3: 104.3 MHz
```

| `recovery_channel`, fmax | e06d114 | e092659 |
|---|---|---|
| grade 8, seed 1 | 112.2 MHz | 113.9 MHz |
| grade 8, seed 2 | 114.6 MHz | 119.4 MHz |
| grade 8, seed 3 | 114.1 MHz | 126.3 MHz |
| grade 7, seed 1 | 94.1 MHz | 107.4 MHz |
| grade 7, seed 2 | 94.3 MHz | 107.2 MHz |
| grade 7, seed 3 | 89.7 MHz | 104.3 MHz |
| LUT4, CCU2C, FF (synth) | 8,054, 2,519, 9,060 | 8,081, 2,519, 9,125 |
| TRELLIS_COMB | 14,622 | 14,649 |

The e06d114 figures are from its own runs with the same flow and tools. The RTL of the channel did not change between e06d114 and the parent of e092659. The change costs 65 flip-flops (the entry, the instant's word and the match bit) and 27 LUT4.

No tracker path is the worst one any more. Every path below is more than three quarters routing.

| Run | Worst path | Logic, routing |
|---|---|---|
| grade 7, seed 1 | write port stage 3 into a buffer's partial word | 2.12, 7.19 ns |
| grade 7, seed 2 | engine result (`pass`) into a buffer's read word, the re-center jump | 1.50, 7.83 ns |
| grade 7, seed 3 | buffer's `read_step` through the bit count into the read word | 2.57, 7.01 ns |
| grade 8, seed 1 | engine result into a buffer's read word | 1.30, 7.48 ns |
| grade 8, seed 2 | `issue_circuit` into the pass register | 1.40, 6.97 ns |
| grade 8, seed 3 | buffer's `read_step` into the read word | 2.23, 5.68 ns |

Grade 7 now clears the 100 MHz aim by 4.3 to 7.4% on every seed. The worst paths lie in the buffers and the engine's issue, with routing the larger part, so we made no further RTL change before the full fade.

A trial that also forms the landing range tests in stage 2 (not committed) reached 104.9, 100.3 and 103.8 MHz on grade 7 (seeds 1 to 3), no better than without it. Its seed 2 ended in the landing guard, from `since_latch` into the engine's `issue_circuit`, and the others in the buffers. Its grade 8 runs were not made.

## What failed or went unchecked with the history read a stage early

- The e06d114 figures were not rerun with this netlist's tools on the same day. They come from that commit's own runs with the same flow.
- The inputs still have no delay out of context, and the whole design was not placed and routed with this change.
- Each figure is one run of one seed. Two netlists that differ little have moved by several percent before, so the margin of 4.3% on grade 7 seed 3 is within that spread.
- The unit rows of the frame tracker alone were not rerun.

## Residual against the current timeline

The tracker now takes each residual against the instant of the frame as the timeline places it, `(instant - (index - n) x period) >> 24`, in place of the history entry (note Frame tracker loop delay). The first input stage forms the term from `instant`, `index` and `period` of one cycle: `behind` = (`index` - `n`) mod 64, three radix-4 digits that each select 0, 1, 2 or 3 times `period` (`period_three` registered a cycle late), and `~instant[23:0]` for the fraction's borrow, summed into the 21 integer bits of `placed`. The second stage forms `r` with one addition, as it did from the history entry, and the history RAM with its read register and both bypasses is gone. We ran `flow/ooc_recovery.sh recovery_channel 8 1` and `... 7 1` on commit ac43d0b, and seeds 2 and 3 of both grades on the same netlist.

```
LUT4 (synth)              8582
CCU2C (synth)             2527
TRELLIS_DPR16X4 (synth)      16
TRELLIS_FF (synth)        9109
critical path tracker.instant_TRELLIS_FF_Q_15
           -> tracker.instant_TRELLIS_FF_Q_45
           2.73 ns logic, 5.26 ns routing, 75 steps
fmax clk speed 8 seed 1: 125.1 MHz
critical path tracker.index_TRELLIS_FF_Q
           -> tracker.placed_TRELLIS_FF_Q_20
           3.08 ns logic, 6.02 ns routing, 45 steps
fmax clk speed 7 seed 1: 109.9 MHz
```

| `recovery_channel`, fmax | e092659 | ac43d0b |
|---|---|---|
| grade 8, seed 1 | 113.9 MHz | 125.1 MHz |
| grade 8, seed 2 | 119.4 MHz | 122.1 MHz |
| grade 8, seed 3 | 126.3 MHz | 114.8 MHz |
| grade 7, seed 1 | 107.4 MHz | 109.9 MHz |
| grade 7, seed 2 | 107.2 MHz | 109.9 MHz |
| grade 7, seed 3 | 104.3 MHz | 102.2 MHz |
| LUT4, CCU2C, FF (synth) | 8,081, 2,519, 9,125 | 8,582, 2,527, 9,109 |
| DPR16X4 (synth) | 32 | 16 |
| TRELLIS_COMB | 14,649 | 15,074 |

The term costs 501 LUT4 (the digit selection and the carry-save layers of the four-operand sum) and 8 CCU2C, and saves 16 flip-flops and the 16 DPR16X4 of the history. Grade 8 is 53 to 67% above the 75 MHz clock. Its worst paths are the timeline correction from `instant` into `instant` (seeds 1 and 3) and the write port's stage 3 into a buffer's partial word (seed 2). On grade 7 the new term is the worst path of seed 1, from `index` through the subtraction of `behind`, a digit's selection and the adder into `placed`, at 9.10 ns with two thirds routing. Seed 2 ends in the write port's stage 3 into a buffer's partial word, and seed 3 in the due test from `tick` into the enable of `instant` (2.78 ns logic, 7.00 ns routing), a path the change did not touch.

## What failed or went unchecked with the residual against the timeline

- Grade 7 seed 3 reaches 102.2 MHz, 2.1 MHz below its figure before the change, on a path outside the new logic. Seeds 1 and 2 gained 2.5 and 2.7 MHz. We take the spread of one seed as placement noise, as before, but grade 7 now clears 100 MHz by only 2.2% on that seed.
- Grade 8 seeds 2 and 3 ran after the full fade, once the machine was lighter. Seed 3 fell from 126.3 to 114.8 MHz on the timeline correction, which the change did not touch, and still clears 100 MHz by 14.8%.
- The tracker alone was not run, and the whole design was not placed and routed with the change.
