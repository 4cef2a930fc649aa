# Place and route on grade 7 at 1839086

We ran `make pnr-grade7` from a clean archive of 1839086, beside the grade 8 run of the same commit, `make netlist-smoke` and the framer bench runs on the same machine. Against dd8d060 only the framers changed: each E1 monitor counts the double frames of its search and takes a completed clean phase after 31 double frames (place-and-route record of 1839086 on grade 8). The run took 71 minutes, most of it the stopped seed.

## Result

Seeds 1 and 4 met every clock, and hold passed on both. The committed seed 3 missed `core_clk` (72.5 MHz against 75) and `mem_clk` (99.7 MHz against 100), so the flow packed no bitstream. Seed 2 stalled in router1 and was stopped at the 60-minute bound with 101,934 arcs left after 3,010 s of routing. The 169 clock crossings of the committed seed are within their bounds, every interface budget has a positive margin, and hold passed on the three seeds that finished.

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 | dd8d060 seed 3 |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 72.5 (missed) | stopped | 78.6 | 77.5 | 75.3 |
| `mem_clk` | 100 MHz | 99.7 (missed) | stopped | 103.6 | 110.8 | 101.9 |
| `eth_tx_clk` | 125 MHz | 149.4 | stopped | 149.1 | 157.8 | 166.4 |
| `eth0_rxc` | 125 MHz | 142.5 | stopped | 135.7 | 136.3 | 144.5 |
| `eth1_rxc` | 125 MHz | 136.9 | stopped | 142.5 | 141.1 | 149.5 |
| `mdm_tx_word_clk` | 62.5 MHz | 85.1 | stopped | 83.1 | 82.8 | 81.5 |
| `mdm_rx_word_clk` | 62.5 MHz | 80.3 | stopped | 82.3 | 87.2 | 85.7 |

```
ERROR: Max frequency for clock                '$glbnet$mem_clk': 99.67 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock               '$glbnet$core_clk': 72.47 MHz (FAIL at 75.00 MHz)
2 of 4 seeds met every clock
169 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

Hold, from the routed delays with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 1 | Seed 4 |
|---|---|---|---|
| same clock | 0.112 ns | 0.158 ns | 0.185 ns |
| gearbox | 0.777 ns | 0.551 ns | 0.424 ns |
| SDRAM I/O registers | 0.740 ns | 0.740 ns | 0.740 ns |
| RGMII I/O registers | 0.321 ns | 0.495 ns | 0.444 ns |

The narrowest interface margins of the committed seed are the SDRAM read hold, +0.176 ns at the fast corner, and the RGMII transmit window, +0.237 ns, on the assumed part, board and clock network figures.

## Worst paths of the committed seed

| Clock | Delay | From | To |
|---|---|---|---|
| `core_clk` | 13.80 ns | `core.demap.stamp_count` | `core.demap.header_good` |
| `mem_clk` | 10.03 ns | `ethernet.queue_memory_reset` | `ethernet.queues.manager.wdata_level` |
| `eth_tx_clk` | 6.70 ns | `ethernet.transmit[1].mac.count` | `ethernet.transmit[1].mac.state` |
| `eth0_rxc` | 7.02 ns | `ethernet.receive[0].mac.rx_byte` | `ethernet.receive[0].mac.byte14_pcp` |
| `eth1_rxc` | 7.31 ns | `ethernet.receive[1].mac.type_low` | `ethernet.receive[1].mac.dscp_group` |
| `mdm_tx_word_clk` | 11.74 ns | `core.link_tx.frame_fifo.block.memory` | `core.link_tx.lanes[2].encoder.six_minus` |
| `mdm_rx_word_clk` | 12.45 ns | `core.link_rx.read_index[1]` | `core.link_rx.pending` |

The `core_clk` miss is the demapper's stamp path of the earlier grade 7 runs, 2.06 ns of logic and 11.73 ns of routing: `stamp_count` at (67,23) drives the stamp wait logic, whose output crosses the die to the demapper's ring logic at (61,81) (3.83 ns), and the stamp RAM's carry chain at (61,72) reaches `header_good`'s reset input over 3.25 ns. The `mem_clk` miss is the queue unit's memory reset flop at (28,47) driving the controller's pop logic at (86,14), 4.90 ns of one net. Neither path touches the framers; the placement moved with the framers' five bits of state, and at dd8d060 the same two paths met by 0.05 ns and 0.19 ns. The demapper's logic spread from row 23 to row 81 is the cause to remove; no change was made for it in this run.

Placement of the committed seed: `2026-12-24-grade7-1839086-seed3.png`.

## Not checked

- Seed 2 gave no timing, hold or placement figures; no bitstream was packed for grade 7.
- The hold and I/O figures rest on the assumed clock network and part figures of the notes Hold timing and I/O timing budget; the budget's assumed on-chip figures are grade 8's.
