# Place and route on grade 7 at b62e5ad

We ran `make pnr-grade7` from the same clean archive of b62e5ad as the grade 8 record of that commit, with the same pins, floorplan, seeds and synthesis. It took about 27 minutes, seed 4 routing for 875 s and the others for 178 to 222 s.

## Result

No seed met `core_clk`, which all four miss by 0.8 to 2.6 MHz. Every other clock met on every seed, hold passed on all four, the committed seed's 168 clock crossings are within their bounds and every interface budget of it is positive (with grade 8 routes in the budget's own figures, as the I/O budget note says for grade 7).

| Clock | Target | Seed 3 | Seed 2 | Seed 1 | Seed 4 | 57ecb0c |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 74.2 | 73.3 | 73.2 | 72.4 | 67.6 |
| `mem_clk` | 100 MHz | 105.0 | 105.1 | 102.1 | 104.5 | |
| `eth_tx_clk` | 125 MHz | 139.6 | 161.2 | 161.7 | 163.7 | |
| `eth0_rxc` | 125 MHz | 143.6 | 135.0 | 154.0 | 150.3 | 124.2 |
| `eth1_rxc` | 125 MHz | 134.2 | 142.2 | 138.6 | 128.7 | |
| `mdm_tx_word_clk` | 62.5 MHz | 80.3 | 84.3 | 76.7 | 79.7 | |
| `mdm_rx_word_clk` | 62.5 MHz | 85.8 | 87.1 | 87.1 | 86.2 | |

```
ERROR: Max frequency for clock               '$glbnet$core_clk': 74.18 MHz (FAIL at 75.00 MHz)
0 of 4 seeds met every clock
168 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

Hold, from the routed delays with the assumed network skew: same clock 0.108 to 0.158 ns, gearbox 0.444 to 0.815 ns, SDRAM I/O registers 0.695 to 0.801 ns, RGMII I/O registers 0.484 to 0.572 ns over the four seeds.

## Worst `core_clk` paths

| Seed | Delay | From | To |
|---|---|---|---|
| 3 | 13.48 ns | `core.demap.stamp_count` | `core.demap.header_good` |
| 2 | 13.65 ns | `core.map.frame_tick` | `core.host.handshake.want` |
| 1 | 13.67 ns | `core.demap.stamp_count` | `core.demap.header_good` |
| 4 | 13.81 ns | `core.map.word_need` | `core.map.staged` |

These are the demapper's header decision and the mapper's word staging, the same paths that lead on grade 8 (11.74 ns on its committed seed), and the handshake's frame tick input. Each needs a register stage of its own to close grade 7, which this round did not make.

Placement of seed 3: `2026-12-23-grade7-b62e5ad-seed3.png`.
