# Recovery channel out of context

Each unit and the whole `recovery_channel` were placed and routed alone with `flow/ooc_recovery.sh` (Yosys `read_slang` and `synth_ecp5`, then nextpnr-ecp5 `--out-of-context --85k --package CABGA381 --freq 100`, seed 1), on grade 8 and on grade 7. The target is 100 MHz, a third above the 75 MHz core clock. A unit takes one to two minutes and the whole channel about seven.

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

## Final figures

```
Info: Max frequency for clock 'clk': 110.36 MHz (PASS at 100.00 MHz)     grade 8
ERROR: Max frequency for clock 'clk': 97.85 MHz (FAIL at 100.00 MHz)     grade 7
Info:         TRELLIS_COMB:   14604/  83640    17%
```

The LUT column gives Yosys's LUT4 and CCU2C cells (a CCU2C holds two LUT4). nextpnr counts 14,604 TRELLIS_COMB cells for the whole channel, against the customer's estimate of 17,600 LUTs, and 32 TRELLIS_RAMW for the distributed RAMs of the tracker history and the loop state. The 65 block RAMs are the 64 of the buffers and one for the read-count history.

| Unit | LUT4 + CCU2C (synth) | FF | DP16KD | fmax grade 8 | fmax grade 7 |
|---|---|---|---|---|---|
| `frame_tracker` | 1,630 + 646 | 763 | 0 | 112.2 MHz | 99.3 MHz |
| `filter_engine` | 1,890 + 233 | 3,325 | 0 | 139.6 MHz | 118.4 MHz |
| `elastic_buffer` (one) | 405 + 53 | 156 | 4 | 176.3 MHz | 142.3 MHz |
| `nco` (one) | 14 + 28 | 85 | 0 | 335.6 MHz | 279.5 MHz |
| `read_history` | 438 + 0 | 77 | 1 | 273.0 MHz | 239.2 MHz |
| `recovery_channel` | 8,796 + 2,183 | 8,037 | 65 | 110.4 MHz | 97.8 MHz |

## What failed or went unchecked

- The whole channel misses 100 MHz on grade 7 (97.8 MHz). The path is the tracker's frame decision, from the residual through the +-256 test, loss of frame and the register selects, with 7.3 ns of its 10.2 ns in routing. The tracker alone reaches 99.3 MHz on grade 7.
- Only seed 1 was run. The figures move by several percent between netlists that differ little.
- Out of context the inputs have no delay, so the tracker's paths from `frame_number` and `frame_stamp` will be longer in the full design by the demapper's clock-to-out and routing.
