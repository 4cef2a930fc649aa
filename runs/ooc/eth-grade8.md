# Ethernet MACs out of context, grade 8

`flow/ooc_eth.sh 8 <seed>` lints `mac_receiver`, `mac_transmitter` and `mdio_master`, synthesizes each with `synth_ecp5 -nowidelut` and places it alone on the LFE5U-85F CABGA381 with `--out-of-context`. The targets are 167 MHz on `rx_clk` and `tx_clk` (125 MHz with a third of margin) and 100 MHz on `core_clk` (75 MHz). One run of all three units takes about 20 s.

## First runs

The first run stopped at the transmitter, and the receiver was not reached:

```
ERROR: Max frequency for clock   'tx_clk': 101.70 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'core_clk': 90.61 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  4.26  4.26 Source fifo.memory.0.1.DOB15
```

The transmitter used the block RAM output, 4.26 ns after the clock, straight in its byte and state logic. On the core side the free-space test at `wr_first` fed the write pointer's start mux and then its carry. We now pass every word through a register before use (it is fetched four cycles ahead), judge room from the write pointer alone, and register the frame-available comparison against both outcomes of the start in the same cycle.

The receiver's first run gave 103.6 MHz. Yosys had mapped the class threshold, 501 + 192 (7 - `c`), to a MULT18X18D. A constant table brought it to 128.9 MHz, and the remaining paths were removed one at a time:

| Path | Fix | rx_clk (MHz) |
|---|---|---|
| threshold multiply into `refused` | table of eight constants | 103.6 to 128.9 |
| length compare into the RAM address | RAM write port registered, `full_length` flag | 152.2 |
| class mux into threshold into compare | eight registered fit flags, one per class | 159.3 |
| runt compare into commit into report data | `runt` registered at the end of the carrier, report registered | 170.9 |

The transmitter followed the same way: a registered `long_enough` flag instead of `sent + 1 >= 60`, separate byte-lane and preamble counters, a shallow Gray decode (each bit its own reduction, since the loop form mapped to a nine-LUT chain) and the CRC run one byte behind on `tx_data`. That gave 172.5 MHz on seed 1.

## Seeds 2 and 3

Seeds 2 and 3 then missed `rx_clk` at 159.9 and 151.8 MHz, with the flow exiting 1. The paths ran from the byte decode through the FIFO's append decision into the write pointer's carry, and later from `dscp` through the 64-to-1 map lookup (six LUT levels without wide muxes). The receive FIFO now takes every request one cycle late, the DSCP lookup is split at byte 15 into a group of eight classes and a final select, and the FIFO's full test is an equality of the pointers instead of a subtraction. The transmitter no longer restarts a frame in the cycle of a rewind, which took the start mux off its carry. A `keep` on the incremented pointer stops Yosys from folding the late select back into the adder.

## Last round

Naming the unused FIFO outputs so that plain `-Wall` is clean changed the netlist slightly, and seed 2 then missed `rx_clk` at 165.0 MHz (from `fcs_good` through the commit into the committed pointer). Registering the commit decision moved the miss to seed 1 at 157.7 MHz (from the committed pointer through the free-space subtraction into the head-room test at the start of a frame), and an equality test for that moved it to the transmitter on seed 3 at 160.1 MHz (the state decode through the last-byte test into the state register). The transmitter now decides a cycle ahead whether the next byte ends the frame.

A word counter that drops frames of 500 words or more was added last. Its placement change alone took the transmitter's seed 3 from 194.7 to 168.0 MHz, on a path that is only the block RAM output (4.26 ns) and the route to the staging register 19 rows away:

```
Info:   clk-to-q  4.26  4.26 Source fifo.memory.0.0.DOB10
Info:    routing  1.69  5.95 Net rd_word[10] (31,22) -> (31,3)
```

## Result

At the commit of this record, four seeds meet every clock:

| Unit | LUT4 | DPR16X4 | FF | DP16KD | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|---|---|---|
| mac_receiver | 711 | 4 | 998 | 4 | rx 173.0, core 136.7 | rx 180.4, core 139.9 | rx 174.4, core 142.3 | rx 182.8, core 134.6 |
| mac_transmitter | 454 | 3 | 528 | 2 | tx 196.9, core 121.3 | tx 180.4, core 125.6 | tx 168.0, core 120.0 | tx 198.3, core 114.2 |
| mdio_master | 50 | 0 | 115 | 0 | core 283.6 | core 251.5 | core 283.0 | core 246.1 |

Both ports and the MDIO master take 2,380 LUT4, 14 DPR16X4 and 12 DP16KD against the plan's 4,000 LUTs and 12 block RAMs. The worst cross-domain register path is 1.16 ns.

| Clock | First run | Last run (worst seed) |
|---|---|---|
| rx_clk | 103.6 | 173.0 |
| tx_clk | 101.7 | 168.0 |
| core_clk (transmitter) | 90.6 | 114.2 |

## Checks seen to fail

- The misses above stopped the flow with exit status 1 each time.
- A copy of the tree with an unused signal planted in `mdio_master` ended with `FAIL lint of mdio_master` and exit status 1.

## Not run

Grade 7, the units inside the full design and any I/O timing were not run. The `rx_clk` margin is 3.6% and the `tx_clk` margin 0.6% over the target on the worst seed, and placement moves both by up to 30 MHz between seeds, so the full design may take them back. The block RAM output register (REGMODE) is not used.

## Class drop rule

The class thresholds of the receiver changed from 501 + 192 (7 - `c`) words to 1,002 + 48 (6 - `c`) words for classes 0 to 6, with class 7 kept at 501 (see the Ethernet MACs note, Class drop). Only the constant table changed, and the first run of the new table missed `rx_clk` on seed 3, seeds 1 and 2 passing at 175.7 and 171.9 MHz:

```
ERROR: Max frequency for clock   'rx_clk': 164.58 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source fifo.write_pointer_TRELLIS_FF_Q_7.Q
Info:    routing  0.90  5.06 Net wr_committed (38,9) -> (36,11)
Info: 1.48 ns logic, 4.60 ns routing
```

The path runs from the write pointer through the FIFO's full test into `wr_committed` and back into the pointers. The receiver never appends in its commit cycle, because the commit is registered a cycle after the last word, so `frame_fifo` gained a parameter `COMMIT_APPENDS` that the receiver sets to 0. Its commit then ignores the full test and closes the frame at the write pointer. The transmitter commits with its last word and keeps the old logic, but its netlist still changed by 8 LUT4 and its placement with it.

| Unit | Figure | Before | After |
|---|---|---|---|
| mac_receiver | LUT4 | 711 | 747 |
| mac_receiver | rx_clk, seeds 1, 2, 3 (MHz) | 173.0, 180.4, 174.4 | 191.3, 179.8, 198.9 |
| mac_receiver | core_clk, seeds 1, 2, 3 (MHz) | 136.7, 139.9, 142.3 | 131.1, 137.7, 130.1 |
| mac_transmitter | LUT4 | 454 | 462 |
| mac_transmitter | tx_clk, seeds 1, 2, 3 (MHz) | 196.9, 180.4, 168.0 | 178.6, 173.8, 178.5 |
| mac_transmitter | core_clk, seeds 1, 2, 3 (MHz) | 121.3, 125.6, 120.0 | 114.6, 118.5, 121.5 |
| mdio_master | LUT4 | 50 | 50 |

The flow passes on all three seeds, with both ports and the MDIO master at 2,468 LUT4, 14 DPR16X4 and 12 DP16KD. The worst cross-domain register path is 1.18 ns. The receiver grew by 36 LUT4 although it lost logic, which we did not trace further. Seed 4, grade 7 and the full design were not run.
