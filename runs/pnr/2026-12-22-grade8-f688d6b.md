# Place and route on grade 8 at f688d6b, with the framers' own search

We ran `make pnr` from a clean clone of f688d6b. Against 601b969 it adds the framers of e9a4d6a, where every monitor searches at once and each DS1 monitor keeps its table of F-bit phases in a block RAM of its own (16 more block RAMs), the floorplan's sites for those block RAMs, and the flow's I/O budget step. The run took 49 minutes, with the other engineers' work beside it.

## Result

All four seeds met every clock, and hold passed on all four. Every clock crossing of the committed seed is within its bound, every interface budget has a positive margin, and the committed seed's bitstream packs. The committed seed 3 went through a router stall this time and left it (1,495 s of routing against 424 to 871 s for the others), inside the 60-minute bound.

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 | 601b969 seed 3 |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 82.0 | 81.1 | 82.3 | 83.4 | 82.0 |
| `mem_clk` | 100 MHz | 107.4 | 111.7 | 117.8 | 110.4 | 117.6 |
| `eth_tx_clk` | 125 MHz | 191.9 | 192.6 | 189.9 | 191.7 | 184.1 |
| `eth0_rxc` | 125 MHz | 149.9 | 149.1 | 169.2 | 146.0 | 165.5 |
| `eth1_rxc` | 125 MHz | 155.5 | 173.7 | 159.3 | 153.6 | 179.1 |
| `mdm_tx_word_clk` | 62.5 MHz | 90.8 | 94.1 | 89.6 | 95.7 | 92.3 |
| `mdm_rx_word_clk` | 62.5 MHz | 95.4 | 96.1 | 95.1 | 95.4 | 95.9 |

```
4 of 4 seeds met every clock
167 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

Hold, from the routed delays with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|
| same clock | 0.080 ns | 0.078 ns | 0.083 ns | 0.074 ns |
| gearbox | 0.695 ns | 0.686 ns | 0.736 ns | 0.631 ns |
| SDRAM I/O registers | 0.626 ns | 0.626 ns | 0.595 ns | 0.626 ns |
| RGMII I/O registers | 0.396 ns | 0.490 ns | 0.391 ns | 0.428 ns |

The same-clock hold margins fell from 0.160 ns at 601b969 to 0.074 to 0.083 ns, all on pairs in different quadrants, where the assumed skew is 300 ps. The I/O budget of the committed seed is that of 601b969: SDRAM read hold 0.064 ns at the fast corner, RGMII transmit 0.250 ns, every other margin above 0.5 ns.

## Utilization

45,289 TRELLIS_COMB and 25,608 TRELLIS_FF of 83,640, 122 DP16KD of 208, 167 I/O of 365, both PLLs.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,462 | 3,016 | 16 | 142 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,830 | 2,413 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,338 | 8,227 | 65 | 16 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,185 | 3,178 | 16 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 4,932 | 3,259 | 6 | 52 | 4,800 | 24 |
| Modem link, both directions | 2,965 | 1,572 | 2 | 56 | 2,400 | 8 |
| Host bus, counters, handshake | 5,065 | 2,594 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 356 | 1,469 | 0 | 0 | 0 | 0 |

LUTs by instance name are approximate, because Yosys names some cells after the net they drive.

## Worst paths of the committed seed

| Clock | Delay | From | To |
|---|---|---|---|
| `core_clk` | 12.19 ns | `core.demap.stamp_count` | `core.demap.header_good` |
| `mem_clk` | 9.32 ns | `ethernet.memory.beat_words` | `ethernet.queues.manager.wdata_level` |
| `eth_tx_clk` | 5.21 ns | `ethernet.transmit[0].mac.fifo.memory` | `ethernet.transmit[0].mac.word` |
| `eth0_rxc` | 6.67 ns | `ethernet.receive[0].mac.rx_byte` | `ethernet.receive[0].mac.type_high` |
| `eth1_rxc` | 6.43 ns | `ethernet.receive[1].mac.fifo.rd_pointer_sync.stage[0]` | `ethernet.receive[1].mac.fifo.rd_pointer_at_wr` |
| `mdm_tx_word_clk` | 11.02 ns | `core.link_tx.frame_fifo.block.memory` | `core.link_tx.lanes[0].encoder.six_minus` |
| `mdm_rx_word_clk` | 10.48 ns | `core.link_rx.read_index[1]` | `core.link_rx.pending` |

The framers' shared hunter has left the worst paths; `core_clk` now ends in the demapper's header check.

## Router stalls

Seed 3 spent most of its routing time in one stall, as seed 1 did at 601b969. As a probe, we placed seed 3 of the same netlist with the host's block RAMs moved to row 82 and every memory with room spread to every other site: router1 routed it in 427 s without a stall, at 83.8 MHz, and router2 at 70.6 MHz. That is one seed, so the change was not taken into the flow.

## Not checked

Grade 7 was not run.

![placement, seed 3](2026-12-22-grade8-f688d6b-seed3.png)

The picture shows the committed seed in the colours of the earlier records.
