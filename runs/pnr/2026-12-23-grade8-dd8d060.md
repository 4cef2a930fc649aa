# Place and route on grade 8 at dd8d060, with the control copy and E1 search repairs

We ran `make pnr` three times from clean archives on the way to dd8d060, each beside other runs on the same machine. Against b62e5ad the RTL follows a control word copy through the transmit crossing until the transmitter takes it (a taken pointer Gray-coded back to `core_clk`), the E1 search keeps a count and sum of its completed phases in place of the leader and its imitation rule, and each elastic buffer takes its write from registers of its own. The floorplan moves the host's block RAMs to row 82 and spreads every memory that has room.

## Result at dd8d060

All four seeds met every clock, and hold passed on all four. The 169 clock crossings of the committed seed are within their bounds, every interface budget has a positive margin, and the committed seed's bitstream packs. No seed stalled in the router (router1 333 to 377 s). The run took 32 minutes from synthesis to the I/O budget.

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 | b62e5ad seed 3 |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 84.0 | 86.2 | 82.7 | 83.5 | 85.2 |
| `mem_clk` | 100 MHz | 119.0 | 122.3 | 116.7 | 120.1 | 117.4 |
| `eth_tx_clk` | 125 MHz | 187.4 | 194.1 | 163.8 | 194.2 | 153.2 |
| `eth0_rxc` | 125 MHz | 171.9 | 159.7 | 156.0 | 157.4 | 171.9 |
| `eth1_rxc` | 125 MHz | 160.2 | 165.0 | 153.9 | 172.0 | 159.6 |
| `mdm_tx_word_clk` | 62.5 MHz | 99.4 | 94.7 | 95.6 | 93.9 | 94.7 |
| `mdm_rx_word_clk` | 62.5 MHz | 101.2 | 98.4 | 102.0 | 104.6 | 96.1 |

```
4 of 4 seeds met every clock
1104 sampled inputs with a source of another clock, 157 asynchronous resets, 14 edge clock controls, 22 block RAMs between two clocks
169 rows, 0 over their bound, 0 unmatched
Gray pointer mdm_tx_word_clk core_clk core.control.send_fifo.taken_gray core.control.send_fifo.taken_pointer_sync.stage 3 skew 0.00 (max 1.15) 13.33 pass
io_budget: every margin positive
```

The new crossing row is the control transmit FIFO's taken pointer. The narrowest interface margins are unchanged: SDRAM read hold +0.064 ns at the fast corner, RGMII transmit +0.250 ns against the assumed PHY window.

Hold, from the routed delays with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|
| same clock | 0.074 ns | 0.076 ns | 0.080 ns | 0.074 ns |
| gearbox | 0.618 ns | 0.752 ns | 0.563 ns | 0.566 ns |
| SDRAM I/O registers | 0.626 ns | 0.626 ns | 0.626 ns | 0.626 ns |
| RGMII I/O registers | 0.560 ns | 0.509 ns | 0.474 ns | 0.440 ns |

## The runs before it

| Run | `core_clk`, seeds 3, 2, 1, 4 | Router1 | Cause |
|---|---|---|---|
| 1ada979 | 71.8 (missed), 79.0, 78.2, 77.2 | seed 2 stalled, left its stall at 1,457 s | the recovery buffers' write path |
| b11ee7e | stopped, stopped, 83.2, 81.0 | seeds 3 and 2 stopped at the 60-minute bound | router1 stall |
| dd8d060 | 84.0, 86.2, 82.7, 83.5 | 333 to 377 s | |

At 1ada979 the worst `core_clk` path of seeds 3, 2 and 1 ran from `core.recovery.stage3` through logic named after `circuit[0].buffer` into `circuit[15].buffer.partial`, 2.02 ns of logic and 10.65 to 11.91 ns of routing. Yosys had merged the sixteen buffers' identical bit-merge logic, which took only the shared stage3 write data and count, into one copy, so every buffer's merge crossed the recovery block. b11ee7e gives each buffer its write from registers of its own, loaded only for its circuit, and the recovery co-simulation matches the model in every cycle of the short fade and the directed cases. Seeds 1 and 4 then reached 83.2 and 81.0 MHz with the recovery path gone from their worst paths.

At b11ee7e seeds 3 and 2 stalled (32,430 and 85,082 arcs left after about 2,300 s of routing) and were stopped. Router2 on seed 3's placement finished in 262 s at 68.6 MHz, and its congestion maps put the host's register read address (`core.host.entry_read_address`, 623 LUTs of the register bank around the host's block RAMs) at the top, then the core reset and the recovery history address, with the hottest tiles over the recovery strip around column 74, row 35, and beside the receive FIFOs' block RAMs around column 43, row 22. On the same netlist, seed 2 with the host's block RAMs in row 82 routed in 415 s at 84.7 MHz, and seed 3 with that move and every memory with room on every other site routed in 395 s at 83.1 MHz, where the earlier floorplan stalled both. The same change had routed seed 3 of f688d6b without a stall. dd8d060 takes both into the floorplan, with the E1 search change.

## Utilization

45,123 TRELLIS_COMB and 25,671 TRELLIS_FF of 83,640, 122 DP16KD of 208, 167 I/O of 365, both PLLs.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,270 | 2,864 | 16 | 112 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,799 | 2,413 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,521 | 8,418 | 65 | 16 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,159 | 3,178 | 16 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 5,249 | 3,262 | 6 | 52 | 4,800 | 24 |
| Modem link, both directions | 2,910 | 1,593 | 2 | 57 | 2,400 | 8 |
| Host bus, counters, handshake | 4,948 | 2,594 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 269 | 1,469 | 0 | 0 | 0 | 0 |

LUTs by instance name are approximate, because Yosys names some cells after the net they drive.

## Worst paths of the committed seed

| Clock | Delay | From | To |
|---|---|---|---|
| `core_clk` | 11.91 ns | `core.demap.stamp_count` | `core.demap.header_good` |
| `mem_clk` | 8.40 ns | `ethernet.memory.cur_burst` | `ethernet.memory.bank_wait` |
| `eth_tx_clk` | 5.34 ns | `clocks.eth_tx_reset` | `ethernet.transmit[1].mac.state` |
| `eth0_rxc` | 5.82 ns | `ethernet.receive[0].mac.rx_byte` | `ethernet.receive[0].mac.byte14_low` |
| `eth1_rxc` | 6.24 ns | `ethernet.receive[1].mac.type_low` | `ethernet.receive[1].mac.dscp_group` |
| `mdm_tx_word_clk` | 10.06 ns | `core.link_tx.frame_fifo.block.memory` | `core.link_tx.lanes[2].encoder.six_minus` |
| `mdm_rx_word_clk` | 9.88 ns | `core.link_rx.read_index[2]` | `core.link_rx.pending` |

Placement of the committed seed: `2026-12-23-grade8-dd8d060-seed3.png`.

## Not checked

- Grade 7 was not run on this RTL.
- The floorplan change rests on two routed probes and this run; whether it keeps router1 out of its stalls on other netlists is not known.
- The hold and I/O figures rest on the assumed clock network and part figures of the notes Hold timing and I/O timing budget.
