# First place and route of the whole design on grade 7, at 57ecb0c

We ran `flow/pnr.sh 7` (now `make pnr-grade7`, seeds 1 to 4 side by side) from a clean clone of 57ecb0c, with the same synthesis, pins, constraints, placer and router as on grade 8. The utilization is that of the grade 8 run on the same commit (place-and-route record of 57ecb0c on grade 8).

## Result

No seed meets every clock, so grade 7 is not closed. Seed 2 routed and missed `core_clk` at 67.6 MHz and `eth0_rxc` at 124.2 MHz. The static placer did not converge on seeds 3 and 4 (block RAM overlap 17.0% and 15.1%), and the flow stopped them at 2,000 iterations. Seed 1 placed with `core_clk` estimated at 53.4 MHz and was still routing after 70 minutes, with 172,000 arcs left, when we stopped it.

| Clock | Target | Seed 2 | Grade 8 seed 2, same commit |
|---|---|---|---|
| `core_clk` | 75 MHz | 67.6, missed | 78.2 |
| `mem_clk` | 100 MHz | 113.4 | 124.9 |
| `eth_tx_clk` | 125 MHz | 150.7 | 179.2 |
| `eth0_rxc` | 125 MHz | 124.2, missed | 147.8 |
| `eth1_rxc` | 125 MHz | 134.9 | 149.7 |
| `mdm_tx_word_clk` | 62.5 MHz | 83.7 | 97.7 |
| `mdm_rx_word_clk` | 62.5 MHz | 83.2 | 101.7 |

```
seed 2  ERROR: Max frequency for clock '$glbnet$eth0_rxc$TRELLIS_IO_IN': 124.15 MHz (FAIL at 125.00 MHz)
seed 2  ERROR: Max frequency for clock               '$glbnet$core_clk': 67.60 MHz (FAIL at 75.00 MHz)
```

## Worst paths

`core_clk` fails on the mapper's issue test and run-list walker in one cycle (14.79 ns, the path of the grade 8 runs). The walker's segments now pass a register slice (8ffaf80), which takes that path apart; with it the mapper reaches 97.4 MHz out of context on grade 7, limited by the container byte selection of the issue stage (word to `issued_byte`, 9.19 ns inside the mapper alone), against the third of margin the flow asks for. Out of context the recovery channel reaches 102.2 to 109.9 MHz on grade 7 (recovery timing record), so the mapper and its walker are the first units to work on.

`eth0_rxc` fails inside MAC receiver 0: the byte decode is placed far from its pins, from (7,47) to (42,21), and the path from a received byte through the SFD and length tests into the classification register carries 6.55 ns of routing in its 8.06 ns. A placement region for each MAC receiver beside its PHY's pins on the left edge is the fix we would try first.

## Not checked

Hold and I/O timing were not checked. Only seed 2 gave a routed report. Grade 7 was not run on 8ffaf80.

![placement, seed 2](2026-12-21-grade7-57ecb0c-seed2.png)

The picture shows seed 2, in the colours of the grade 8 records.
