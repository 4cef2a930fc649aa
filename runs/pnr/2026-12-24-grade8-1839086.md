# Place and route on grade 8 at 1839086, with the E1 search limit

We ran `make pnr` from a clean archive of 1839086, beside `make pnr-grade7`, `make netlist-smoke`, the two-image framed bench and the framer bench runs on the same machine. Against dd8d060 only the framers changed: each E1 monitor counts the double frames of its search (five more bits of monitor state, 114 DPR16X4 against 112) and takes a completed clean phase after 31 double frames. The floorplan and the flow are those of dd8d060. The run took 71 minutes, most of it the stopped seed.

## Result at 1839086

Seeds 3, 2 and 4 met every clock, and hold passed on all three. Seed 1 stalled in router1 and was stopped at the flow's 60-minute bound with 47,032 arcs left after 2,746 s of routing, so it gave no timing and the run ends "3 of 4 seeds met every clock". The 169 clock crossings of the committed seed are within their bounds, every interface budget has a positive margin, and the committed seed's bitstream packs. The three seeds that finished routed in 379 to 585 s.

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 | dd8d060 seed 3 |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 86.3 | 91.5 | stopped | 87.5 | 84.0 |
| `mem_clk` | 100 MHz | 112.3 | 117.4 | stopped | 124.3 | 119.0 |
| `eth_tx_clk` | 125 MHz | 176.4 | 175.8 | stopped | 162.1 | 187.4 |
| `eth0_rxc` | 125 MHz | 165.6 | 160.5 | stopped | 155.0 | 171.9 |
| `eth1_rxc` | 125 MHz | 169.5 | 162.7 | stopped | 165.9 | 160.2 |
| `mdm_tx_word_clk` | 62.5 MHz | 94.6 | 95.1 | stopped | 97.2 | 99.4 |
| `mdm_rx_word_clk` | 62.5 MHz | 94.9 | 98.1 | stopped | 100.9 | 101.2 |

```
seed 1: nextpnr exit status 143
  stopped at the flow's time bound, last Info:     196000 |    34892     158366 |  558   442 |     47032|     227.41    2745.92|
3 of 4 seeds met every clock
169 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

Hold, from the routed delays with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 | Seed 4 |
|---|---|---|---|
| same clock | 0.076 ns | 0.102 ns | 0.160 ns |
| gearbox | 0.550 ns | 0.538 ns | 0.710 ns |
| SDRAM I/O registers | 0.626 ns | 0.626 ns | 0.595 ns |
| RGMII I/O registers | 0.391 ns | 0.490 ns | 0.490 ns |

The narrowest interface margins are unchanged: SDRAM read hold +0.064 ns at the fast corner, RGMII transmit +0.250 ns against the assumed PHY window.

## Router stall of seed 1

Seed 1's router1 log shows the pattern of the earlier stalls: from about 1,400 s on, the arcs left stay near 47,000 while rip-ups take about half of the arcs routed. The same floorplan routed all four seeds of dd8d060 without a stall, so the change of five bits per monitor moved seed 1's placement into a congested one.

To see where, we placed seed 1 again on the same netlist and routed it with router2 and its congestion maps (`--router router2 --router2-heatmap`, outside the flow). Router2 finished in 271 s with no overused wire after 43 iterations, at 69.6 MHz on `core_clk`, which misses, as router2 did on earlier runs. Its first iteration puts the same nets on top as at b11ee7e: the host's register read address (`core.host.entry_read_address[0]` and `[1]`, 1,002 and 989 overused wires), the core reset (633) and the recovery history. The hottest tiles lie over the recovery strip at columns 75 and 76, rows 34 to 38. The host's block RAMs in row 82 took these nets off the top at dd8d060 on all four seeds, but on this placement they are back. No floorplan change was made for it in this run.

## Utilization

45,171 TRELLIS_COMB and 25,692 TRELLIS_FF of 83,640, 122 DP16KD of 208, 167 I/O of 365, both PLLs.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,306 | 2,885 | 16 | 114 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,845 | 2,413 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,529 | 8,418 | 65 | 16 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,187 | 3,178 | 16 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 5,170 | 3,262 | 6 | 52 | 4,800 | 24 |
| Modem link, both directions | 2,878 | 1,593 | 2 | 57 | 2,400 | 8 |
| Host bus, counters, handshake | 4,844 | 2,594 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 398 | 1,469 | 0 | 0 | 0 | 0 |

LUTs by instance name are approximate, because Yosys names some cells after the net they drive.

## Worst paths of the committed seed

| Clock | Delay | From | To |
|---|---|---|---|
| `core_clk` | 11.58 ns | `core.demap.stamp_count` | `core.demap.stamp_count` |
| `mem_clk` | 8.91 ns | `ethernet.queue_memory_reset` | `ethernet.memory.write_claimed` |
| `eth_tx_clk` | 5.67 ns | `ethernet.transmit[0].mac.fifo.committed_sync.stage[0]` | `ethernet.transmit[0].mac.fifo.committed_at_rd` |
| `eth0_rxc` | 6.04 ns | `ethernet.receive[0].mac.type_low` | `ethernet.receive[0].mac.dscp_group` |
| `eth1_rxc` | 5.90 ns | `ethernet.receive[1].local_reset` | `ethernet.receive[1].mac.fifo.write_pointer` |
| `mdm_tx_word_clk` | 10.57 ns | `core.link_tx.frame_fifo.block.memory` | `core.link_tx.lanes[2].encoder.six_minus` |
| `mdm_rx_word_clk` | 10.54 ns | `core.link_rx.read_index[1]` | `core.link_rx.pending` |

No framer path is among them.

Placement of the committed seed: `2026-12-24-grade8-1839086-seed3.png`.

## Not checked

- Seed 1 gave no timing, hold or placement figures from the flow; the router2 probe is not a result of the flow.
- The hold and I/O figures rest on the assumed clock network and part figures of the notes Hold timing and I/O timing budget.
