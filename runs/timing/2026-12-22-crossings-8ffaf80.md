# Clock crossings of 8ffaf80 on grade 8

We placed and routed 8ffaf80 on grade 8 with seed 4 once more, with nextpnr also writing the routed JSON (`--write routed-4.json`) and the SDF (`--sdf top-4.sdf`). It met every clock with the same figures as the place-and-route record of 8ffaf80 (`core_clk` 75.96 MHz, `mem_clk` 120.3 MHz). We then ran the new crossing check on it:

```
python3 flow/crossings.py <run directory> 4      # 36 s, 0.9 GB
```

## Result

The check found every crossing from the routed netlist, not from a list, and matched each one to a synchronizer. It exits 1, because three rows fail.

```
1099 sampled inputs with a source of another clock, 152 asynchronous resets, 14 edge clock controls, 22 block RAMs between two clocks
167 rows, 3 over their bound, 0 unmatched
```

| Kind | Rows | Worst figure (ns) | Bound (ns) |
|---|---|---|---|
| Gray pointer bus | 38 | skew 0.70, `transmit[0].mac.fifo` read pointer | 8.00 |
| FIFO reset handshake, two flops | 36 | settle 2.18 | 13.33 |
| Level synchronizer (pins, locks, link levels, map request and acknowledge) | 46 | settle 2.56 | 8.00 to 13.33 |
| Toggle (frame start) | 1 | settle 2.06 | 13.33 |
| Held data (map copy, 219 bits, both MACs) | 2 | 1.65 | 16.00 |
| LUT RAM storage of a FIFO | 10 | 0.35 | 30.00 to 48.00 |
| Block RAM storage of a FIFO | 8 | no routed path | FIFO protocol |
| Reset synchronizer | 8 | assertion 7.30 | none |
| Asynchronous reset release | 4 | 3.25 | 10.00 |
| Edge clock start | 14 | 3.23, three STOP controls decoded from two flops | 106.67 |

The failing rows:

```
edge clock start, ECLKSYNCB  core_clk  mdm_rx edge clocks  clocks.mdm_rx_phy_reset, clocks.rx_start.good_LUT4_C_1_Z  clocks.rx_bit_sync/STOP  1  2.23, decoded from 2 flops  106.67  FAIL
edge clock start, ECLKSYNCB  core_clk  mdm_tx edge clocks  clocks.mdm_tx_phy_reset, clocks.tx_stop_LUT4_Z_C  clocks.tx_bit_sync/STOP  1  2.41, decoded from 2 flops  106.67  FAIL
edge clock start, ECLKSYNCB  core_clk  mdm_tx edge clocks  clocks.mdm_tx_phy_reset, clocks.tx_stop_LUT4_Z_C  clocks.tx_forward_sync/STOP  1  2.58, decoded from 2 flops  106.67  FAIL
```

As a cross-check of completeness we ran a separate, simpler pass over the synthesized netlist of the same commit (Yosys JSON, before packing), which counts every flop input whose cone holds another clock, a pin or a PLL lock. It finds 1,130: the 438 bits of the two map copies, 282 Gray pointer bits, 72 handshake bits, 260 LUT RAM read registers, 46 level synchronizer first stages and 32 SDRAM read capture registers. nextpnr packs the last 32 into the I/O cells, where they belong to the SDRAM interface budget, and the routed netlist has 1,099 flop inputs. That pass is a throwaway script and is not committed.

## Before and after

Until now the crossings were read from nextpnr's cross-domain report, which gives one worst path per pair of domains and nothing for the asynchronous resets and the edge clock controls:

| Pair of domains | nextpnr report | Crossing check |
|---|---|---|
| `core_clk` to `mem_clk` | one path, 4.00 | 11 rows: 4 pointer buses, 4 handshakes, 2 storages, the reset synchronizer |
| `eth_tx_clk` to `core_clk` | one path, 1.62 | 12 rows, pointer skew at most 0.70 |
| `mdm_rx_word_clk` to `core_clk` | one path, 0.97 | 13 rows, with the clock monitor, the link levels and the frame start toggle |
| `core_clk` to the modem edge clocks | not reported | 14 rows, 3 fail |
| pins and PLL locks to `core_clk` | one path, 3.87 | 40 rows, each with three flops or more |
| asynchronous reset release | not timed | 4 rows, 72 flops |

Where both give a figure they agree: the worst `eth_tx_clk` path into `rd_pointer_sync` is 1.62 ns in the report and 1.85 ns in the check, which adds 0.23 ns of setup. The check takes the larger of the two values of each SDF timing check as the setup, because the SDF writer's order is not documented, so its figures can be up to about 0.23 ns high.

## Cause and proposed fix

`edge_clock_start` drives `stop` as STOPPED or DIVIDING, and synthesis recodes the state one-hot, so every ECLKSYNCB `STOP` comes from a LUT of two state flops. At the step from STOPPED to DIVIDING one input falls as the other rises, and `STOP` can drop for the difference of their routed delays, at the moment the divider leaves reset. The divider and gearbox resets come from one flop and pass. We propose that `stop` becomes a flop of its own, set on entry to STOPPED and cleared on entry to RUNNING or WAIT_SOURCE. The RTL is not changed here.

A second finding is not a crossing. One write of `DOMAIN_RESET` bit 0 holds `core_reset` for 13 `core_clk` cycles, against the interface note's 16 cycles of the slowest affected clock. We counted it in Icarus on a small bench of `clock_reset` at 8ffaf80 that models the register's self-clearing bit (13 edges). That bench is in the build area and is not committed. `SOFT_RESET_CYCLES` of 11 would give 16.

## Failing on bad input

Each of these was run against the same routed files and exits 1:

| Bad input | What the check printed |
|---|---|
| A copy of the routed JSON with one `mem_clk` flop planted on the output of `ethernet.queues.manager.total` (a `core_clk` register), and its interconnect added to a copy of the SDF | `UNSYNCHRONIZED planted.capture (1 pins: M) in mem_clk from core_clk (ethernet.queues.manager.total): data from another clock without a synchronizer`, 1 unmatched |
| A copy of the routed JSON in which a LUT also reads the first flop of `core.link_rx.deskew_sync` | `UNSYNCHRONIZED core.link_rx.deskew_sync.stage[0] (1 pins: M) in core_clk from mdm_rx_word_clk (core.link_rx.deskewed): first stage drives 2 loads, not one flip-flop of its clock` |
| Copies of the routed JSON and SDF in which the command FIFO's write pointer synchronizer is renamed `level_sync`, so that its three bits look like level synchronizers | `level, 2 flops  core_clk  mem_clk  ethernet.queues.manager.command_fifo.wr_gray  ethernet.queues.manager.command_fifo.level_sync.stage  3  settle 1.41 (in 1.36), several bits of one register  10.00  FAIL`, 4 rows over their bound |
| A copy of the script with the Gray bound tightened to 0.3 ns | 15 rows over their bound instead of 3 |
| Seed 9, which has no files | `ERROR missing .../routed-9.json` |
| A copy of the SDF with `(BOGUS 1)` added to one line | `ERROR .../top-4.sdf: unparsed delay arc BOGUS` |

## Not checked

- Only seed 4 was checked. `flow/pnr.sh` does not write the routed JSON and SDF yet, so the committed seed and the others have no crossing figures.
- The SDF has no write-clock arc for LUT RAM, so the storage figures start at the RAM output. For the same reason nothing here shows that the write-to-read path of the 330 LUT RAMs (16 x 4) written and read in one clock is timed.
- Hold, I/O timing and the insertion delay difference between two clock networks are not in the check.
