# Place and route on grade 8 at b62e5ad, with the link, rings ready and E1 search repairs

We ran `make pnr` from a clean archive of b62e5ad, beside CI, the netlist smoke run and two long simulations on the same machine. Against f688d6b the RTL adds the link receiver's link state and clock activity repairs, the transmitter's reset disparity, control copies held to an empty crossing with a synchronized `pending` level into `mdm_tx_word_clk`, the SDRAM controller's registered `initialized` flag with its synchronizer into `core_clk`, and the E1 search over every phase of the double frame. The run took 23 minutes from synthesis to the I/O budget. A probe of seed 3 alone on the link and rings ready repairs (fix tree of 907fc40) met every clock with `core_clk` at 78.1 MHz.

## Result

All four seeds met every clock, and hold passed on all four. The 168 clock crossings of the committed seed are within their bounds, every interface budget has a positive margin, and the committed seed's bitstream packs. No seed stalled in the router (router1 155 to 206 s).

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 | f688d6b seed 3 |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 85.2 | 87.1 | 81.6 | 80.0 | 82.0 |
| `mem_clk` | 100 MHz | 117.4 | 118.4 | 113.1 | 128.0 | 107.4 |
| `eth_tx_clk` | 125 MHz | 153.2 | 175.5 | 188.8 | 183.3 | 191.9 |
| `eth0_rxc` | 125 MHz | 171.9 | 160.0 | 169.7 | 174.7 | 149.9 |
| `eth1_rxc` | 125 MHz | 159.6 | 156.8 | 165.5 | 158.3 | 155.5 |
| `mdm_tx_word_clk` | 62.5 MHz | 94.7 | 94.7 | 92.1 | 89.9 | 90.8 |
| `mdm_rx_word_clk` | 62.5 MHz | 96.1 | 93.2 | 104.3 | 100.5 | 95.4 |

```
4 of 4 seeds met every clock
1101 sampled inputs with a source of another clock, 157 asynchronous resets, 14 edge clock controls, 22 block RAMs between two clocks
168 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

The crossing rows changed by three: the link receiver's deskew level is gone, and the control transmitter's `live_sync` (`core_clk` to `mdm_tx_word_clk`) and the SDRAM `initialized_sync` (`mem_clk` to `core_clk`) are new two-flop level synchronizers, each fed from a flip-flop.

Hold, from the routed delays with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|
| same clock | 0.076 ns | 0.076 ns | 0.083 ns | 0.078 ns |
| gearbox | 0.618 ns | 0.676 ns | 0.621 ns | 0.676 ns |
| SDRAM I/O registers | 0.626 ns | 0.595 ns | 0.626 ns | 0.626 ns |
| RGMII I/O registers | 0.580 ns | 0.556 ns | 0.391 ns | 0.576 ns |

The committed seed's I/O budget is unchanged in its narrowest margins: SDRAM read hold +0.064 ns at the fast corner, RGMII transmit +0.250 ns against the assumed PHY window, every other margin above 0.5 ns.

## Utilization

45,053 TRELLIS_COMB and 25,459 TRELLIS_FF of 83,640, 122 DP16KD of 208, 167 I/O of 365, both PLLs.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,366 | 2,861 | 16 | 112 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,868 | 2,413 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,309 | 8,227 | 65 | 16 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,161 | 3,178 | 16 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 5,250 | 3,262 | 6 | 52 | 4,800 | 24 |
| Modem link, both directions | 2,859 | 1,575 | 2 | 57 | 2,400 | 8 |
| Host bus, counters, handshake | 4,961 | 2,594 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 277 | 1,469 | 0 | 0 | 0 | 0 |

LUTs by instance name are approximate, because Yosys names some cells after the net they drive. The queue unit's row rose from 4,932 at f688d6b to 5,250, while its RTL gained only the `initialized` flip-flop and its synchronizer; where the rest comes from was not looked into.

## Worst paths of the committed seed

| Clock | Delay | From | To |
|---|---|---|---|
| `core_clk` | 11.74 ns | `core.demap.stamp_count` | `core.demap.header_good` |
| `mem_clk` | 8.52 ns | `ethernet.queue_memory_reset` | `ethernet.queues.manager.wdata_level` |
| `eth_tx_clk` | 6.53 ns | `ethernet.transmit[0].mac.fifo.committed_sync.stage[0]` | `ethernet.transmit[0].mac.fifo.committed_at_rd` |
| `eth0_rxc` | 5.82 ns | `ethernet.receive[0].mac.type_low` | `ethernet.receive[0].mac.dscp_group` |
| `eth1_rxc` | 6.27 ns | `ethernet.receive[1].mac.type_low` | `ethernet.receive[1].mac.dscp_group` |
| `mdm_tx_word_clk` | 10.56 ns | `core.link_tx.frame_fifo.block.memory` | `core.link_tx.lanes[0].encoder.six_minus` |
| `mdm_rx_word_clk` | 10.41 ns | `core.link_rx.read_index[2]` | `core.link_rx.pending` |

Placement of the committed seed: `2026-12-23-grade8-b62e5ad-seed3.png`.

## Not checked

- Grade 7 was not run on this RTL.
- The hold and I/O figures rest on the assumed clock network and part figures of the notes Hold timing and I/O timing budget.
