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

## Result

At the commit of this record, all three seeds meet every clock:

| Unit | LUT4 | DPR16X4 | FF | DP16KD | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|---|---|---|
| mac_receiver | 717 | 4 | 997 | 4 | rx 169.8, core 139.5 | rx 171.6, core 140.2 | rx 175.4, core 137.6 |
| mac_transmitter | 449 | 3 | 517 | 2 | tx 172.3, core 124.3 | tx 173.7, core 115.2 | tx 174.2, core 122.8 |
| mdio_master | 50 | 0 | 115 | 0 | core 283.6 | core 251.5 | core 283.0 |

Both ports and the MDIO master take 2,382 LUT4, 14 DPR16X4 and 12 DP16KD against the plan's 4,000 LUTs and 12 block RAMs. The worst cross-domain register path is 1.14 ns (`map_snapshot` to `map_copy`).

| Clock | Before | After (worst seed) |
|---|---|---|
| rx_clk | 103.6 | 169.8 |
| tx_clk | 101.7 | 172.3 |
| core_clk (transmitter) | 90.6 | 115.2 |

## Checks seen to fail

- Seeds 2 and 3 on the earlier RTL stopped the flow with exit status 1, as above.
- A copy of the tree with an unused signal planted in `mdio_master` ended with `FAIL lint of mdio_master` and exit status 1.

## Not run

Grade 7, the units inside the full design and any I/O timing were not run. The `rx_clk` margin is 1.7% over the target on seed 1, so the full design may take it back.
