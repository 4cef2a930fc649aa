# Place and route on grade 8 at a1ac34d, the first floorplan

We ran `flow/pnr.sh 8` (seeds 1 to 4 side by side, `PNR_MINUTES=100`) on a snapshot of a1ac34d: the registered admission threshold and total sums, the counter stream slices and the Ethernet side's own core reset flop of 7be1ba2, and the first floorplan, which fixes every block RAM's site and confines the recovery strips, the queue manager, the SDRAM controller and the MAC receivers to regions. The machine ran eight engineers' simulations beside it, with a load average between 16 and 36 on 15 cores.

## Result

All four seeds converged in the static placer, in 529 to 532 iterations. At 8ffaf80 seed 2 had stopped at 2,000 iterations with the block RAM overlap held at 15.1%. Seed 3 met every clock, with `core_clk` at 80.3 MHz. Seed 2 missed `core_clk` at 74.6 MHz. Seeds 1 and 4 entered long router stalls, and we stopped both by hand to free the machine for the next run: seed 1 after 1,261 s of routing with 42,543 arcs left, seed 4 after 1,111 s with 84,539 arcs left, at 130 to 194 s per thousand arcs against about 2 s outside the stalls.

| Clock | Target | Seed 3 | Seed 2 | 8ffaf80 seed 4 |
|---|---|---|---|---|
| `core_clk` | 75 MHz | 80.3 | 74.6, missed | 76.0 |
| `mem_clk` | 100 MHz | 105.3 | 109.4 | 120.3 |
| `eth_tx_clk` | 125 MHz | 192.3 | 191.4 | 180.1 |
| `eth0_rxc` | 125 MHz | 149.5 | 163.9 | 141.6 |
| `eth1_rxc` | 125 MHz | 167.0 | 160.0 | 169.4 |
| `mdm_tx_word_clk` | 62.5 MHz | 99.4 | 95.6 | 93.3 |
| `mdm_rx_word_clk` | 62.5 MHz | 95.0 | 99.0 | 95.4 |

```
seed 3  Info: Max frequency for clock               '$glbnet$core_clk': 80.26 MHz (PASS at 75.00 MHz)
seed 2  ERROR: Max frequency for clock               '$glbnet$core_clk': 74.59 MHz (FAIL at 75.00 MHz)
seed 1  Info:     187000 |    28048     156204 |  254   736 |     42543|      17.28    1261.51|   (stopped)
seed 4  Info:     134000 |    20237     112857 |  664   336 |     84539|     194.37    1111.16|   (stopped)
```

44,508 TRELLIS_COMB and 24,760 TRELLIS_FF of 83,640, 106 DP16KD.

## Block RAM overlap

The seeds of 8ffaf80 that never converged held the block RAM overlap at exactly 15.1% (16 of 106) from about iteration 600 on. A rerun of seed 2 with nextpnr's density dump showed, at iteration 800, eight density bins of the block RAM group at exactly 2.0: eight pairs of block RAMs stacked on one site. The static placer starts every cell within a tile or two of the die centre, and the block RAMs of one memory share their address, clock and enables, so a stacked pair sees the same forces and moves as one. Regions without fixed sites made it worse (seed 2 held 32 of 106 from iteration 700). With every block RAM on a fixed site the group has no movable cell and every seed converged.

## Worst paths

Both routed seeds have the same worst `core_clk` path: from the Ethernet side's reset flop through the command FIFO's write hold and the queue manager's ring-loss test and selection into a receiver's read logic and the clock enable of its FIFO block RAM (13.41 ns on seed 2, 12.46 ns on seed 3). ccc846c puts a register slice on each frame stream between the receivers and the queue unit. The worst `mem_clk` path starts at the clock and reset unit's `mem_reset` flop, crosses the die on a 5.26 ns route into the command FIFO's read side and ends in the SDRAM controller's carry chain (9.50 ns on seed 3); the queue unit's memory side now takes the reset from a flop of its own.

## Not checked

Hold, the crossing table and I/O timing were not run on this snapshot. Seeds 1 and 4 gave no routed report. Seed 1, the committed seed, did not meet, so the flow packed nothing.

![placement, seed 3](2026-12-22-grade8-a1ac34d-seed3.png)

The picture shows seed 3, in the colours of the earlier records.
