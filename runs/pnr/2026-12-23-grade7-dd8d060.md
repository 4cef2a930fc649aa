# Place and route on grade 7 at dd8d060

We ran `make pnr-grade7` on the same clean archive of dd8d060 as the grade 8 run, after it and beside the two-image line fault cases on the same machine; synthesis was reused, because its inputs had not changed. Against b62e5ad the RTL carries the control copy and E1 search repairs and the elastic buffers' own write registers, and the floorplan puts the host's block RAMs in row 82 and spreads every memory that has room (place-and-route record of dd8d060 on grade 8). The run took 45 minutes.

## Result

All four seeds met every clock on grade 7, and hold passed on all four. The 169 clock crossings of the committed seed are within their bounds, every interface budget has a positive margin, and the committed seed's bitstream packs. Seed 2 spent 1,741 s in router1, a stall it left within the 60-minute bound; the others routed in 308 to 966 s. The margins of `core_clk` are thin, 0.4 to 3.2%.

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 | b62e5ad, seeds |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 75.3 | 75.4 | 77.4 | 75.7 | 72.4 to 74.2 |
| `mem_clk` | 100 MHz | 101.9 | 101.8 | 103.0 | 106.3 | met |
| `eth_tx_clk` | 125 MHz | 166.4 | 138.8 | 138.1 | 143.1 | met |
| `eth0_rxc` | 125 MHz | 144.5 | 153.1 | 139.3 | 135.2 | met |
| `eth1_rxc` | 125 MHz | 149.5 | 127.8 | 128.9 | 140.1 | met |
| `mdm_tx_word_clk` | 62.5 MHz | 81.5 | 81.4 | 81.5 | 79.9 | met |
| `mdm_rx_word_clk` | 62.5 MHz | 85.7 | 85.0 | 90.5 | 86.1 | met |

```
4 of 4 seeds met every clock
169 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

Hold, from the routed delays with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|
| same clock | 0.113 ns | 0.116 ns | 0.108 ns | 0.113 ns |
| gearbox | 0.705 ns | 0.701 ns | 0.643 ns | 0.695 ns |
| SDRAM I/O registers | 0.740 ns | 0.740 ns | 0.740 ns | 0.740 ns |
| RGMII I/O registers | 0.519 ns | 0.556 ns | 0.522 ns | 0.378 ns |

The narrowest interface margins of the committed seed are the RGMII transmit window, +0.237 ns, and the SDRAM read hold, +0.176 ns at the fast corner, on the assumed part, board and clock network figures.

## Worst paths of the committed seed

| Clock | Delay | From | To |
|---|---|---|---|
| `core_clk` | 13.28 ns | `core.demap.stamp_count` | `core.demap.stamp_count` |
| `mem_clk` | 9.81 ns | `ethernet.queue_memory_reset` | `ethernet.memory.write_claimed` |
| `eth_tx_clk` | 6.01 ns | `ethernet.transmit[1].mac.fifo.memory` | `ethernet.transmit[1].mac.word` |
| `eth0_rxc` | 6.92 ns | `ethernet.receive[0].mac.fifo.rd_pointer_sync.stage[0]` | `ethernet.receive[0].mac.fifo.rd_pointer_at_wr` |
| `eth1_rxc` | 6.69 ns | `ethernet.receive[1].mac.type_low` | `ethernet.receive[1].mac.dscp_group` |
| `mdm_tx_word_clk` | 12.27 ns | `core.link_tx.frame_fifo.block.memory` | `core.link_tx.lanes[1].encoder.six_minus` |
| `mdm_rx_word_clk` | 11.67 ns | `core.link_rx.read_index[2]` | `core.link_rx.pending` |

The demapper's stamp logic, whose path into the header decision limited every seed at b62e5ad, still gives the worst `core_clk` path, now within the clock by 0.05 ns on the committed seed. What moved it is not separated: the RTL and the floorplan changed together, and one run per seed was made.

Placement of the committed seed: `2026-12-23-grade7-dd8d060-seed3.png`.

## Not checked

- The margin of `core_clk` on grade 7 is 0.4% on the committed seed, well inside the spread between runs, so a later change of the design can lose it.
- The hold and I/O figures rest on the assumed clock network and part figures of the notes Hold timing and I/O timing budget.
