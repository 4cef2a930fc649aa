# Place and route on grade 8 at 601b969, the release bar

We ran `make pnr` from a clean clone of 601b969: the floorplan with every block RAM on a fixed site, the register slices and local resets of 7be1ba2 to fd7b3f4, the host's read address split by register group (d1beeef), the SDRAM controller's defence against a `core_clk` reset alone and the event collectors' counts, and the flow with seed 3 committed, a 60-minute bound per seed, hold from the routed delays of every routed seed and the clock crossing check of the committed seed. We ran `flow/io_budget.py` on the committed seed by hand afterwards, because the flow of 601b969 did not yet call it. Eight engineers' simulations ran beside it (load average 17 to 34 on 15 cores). The run took 46 minutes.

## Why seed 3

Seed 3 is the committed seed because it was the one seed that met every clock on both earlier runs with the floorplan (a1ac34d, 80.3 MHz, and fd7b3f4, 80.4 MHz), while seeds 1 and 4 stalled in the router on both. It was fixed in `flow/pnr.sh` before this run.

## Result

All four seeds met every clock, and hold passed on all four. Every clock crossing of the committed seed is within its bound, every interface budget has a positive margin, and the committed seed's bitstream packs. Seed 1 stalled in the router again, but came out of it and finished within the bound (1,683 s of routing against 259 to 389 s for the others).

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 82.0 | 78.9 | 81.5 | 82.9 |
| `mem_clk` | 100 MHz | 117.6 | 114.2 | 111.1 | 127.3 |
| `eth_tx_clk` | 125 MHz | 184.1 | 181.8 | 183.0 | 192.0 |
| `eth0_rxc` | 125 MHz | 165.5 | 148.3 | 160.1 | 153.5 |
| `eth1_rxc` | 125 MHz | 179.1 | 167.5 | 173.0 | 164.7 |
| `mdm_tx_word_clk` | 62.5 MHz | 92.3 | 93.6 | 97.8 | 100.2 |
| `mdm_rx_word_clk` | 62.5 MHz | 95.9 | 95.4 | 91.7 | 99.8 |

```
seed 3: nextpnr exit status 0
  $glbnet$core_clk: 82.0 MHz against 75.0 MHz, met
4 of 4 seeds met every clock
167 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

Hold, from the routed delays with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|
| same clock | 0.160 ns | 0.160 ns | 0.160 ns | 0.160 ns |
| gearbox | 0.718 ns | 0.742 ns | 0.663 ns | 0.694 ns |
| SDRAM I/O registers | 0.626 ns | 0.626 ns | 0.595 ns | 0.626 ns |
| RGMII I/O registers | 0.555 ns | 0.503 ns | 0.339 ns | 0.378 ns |

The narrowest interface margin of the committed seed is the SDRAM read hold at the fast corner, 0.064 ns, then the RGMII transmit skew, 0.250 ns (I/O budget note).

## Utilization

45,469 TRELLIS_COMB and 25,199 TRELLIS_FF of 83,640, 106 DP16KD of 208, 167 I/O of 365, both PLLs. By unit, from the synthesized netlist:

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,230 | 2,607 | 0 | 221 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,388 | 2,413 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,368 | 8,227 | 65 | 16 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,160 | 3,178 | 16 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 4,920 | 3,259 | 6 | 52 | 4,800 | 24 |
| Modem link, both directions | 2,920 | 1,572 | 2 | 56 | 2,400 | 8 |
| Host bus, counters, handshake | 5,389 | 2,594 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 460 | 1,469 | 0 | 0 | 0 | 0 |

LUTs by instance name are approximate, because Yosys names some cells after the net they drive. The host row counts the counter stream slices and the event collectors.

## Worst paths of the committed seed

| Clock | Delay | From | To |
|---|---|---|---|
| `core_clk` | 12.20 ns | `core.framers.read_multiframe` | `core.framers.hunter.busy` |
| `mem_clk` | 8.50 ns | `ethernet.memory.beat_words` | `ethernet.queues.manager.wdata_level` |
| `eth_tx_clk` | 5.43 ns | `ethernet.transmit[0].mac.fifo.memory` | `ethernet.transmit[0].mac.word` |
| `eth0_rxc` | 6.04 ns | `ethernet.receive[0].mac.type_low` | `ethernet.receive[0].mac.dscp_group` |
| `eth1_rxc` | 5.59 ns | `ethernet.receive[1].local_reset` | `ethernet.receive[1].mac.fifo.write_pointer` |
| `mdm_tx_word_clk` | 10.84 ns | `core.link_tx.frame_fifo.block.memory` | `core.link_tx.lanes[3].encoder.six_minus` |
| `mdm_rx_word_clk` | 10.43 ns | `core.link_rx.read_index[2]` | `core.link_rx.pending` |

The `core_clk` path runs through the framers' shared hunter, which e9a4d6a replaces with a search in every monitor.

## Not checked

The I/O budget ran by hand on the committed seed only. Grade 7 was not run.

![placement, seed 3](2026-12-22-grade8-601b969-seed3.png)

The picture shows the committed seed: recovery red, mapper blue, demapper cyan, profile tables dark blue, modem link green, host ochre, framers pink, MAC receivers yellow, MAC transmitters khaki, queues teal, SDRAM controller brown.
