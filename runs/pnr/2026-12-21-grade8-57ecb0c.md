# Place and route on grade 8 at b44c152 and 57ecb0c, with the mapper's lane count registered

We ran `make pnr` (`flow/pnr.sh 8`, seeds 1 to 4 side by side) from a clean clone of b44c152, and `flow/pnr.sh 8` again from a clean clone of 57ecb0c, which adds the third attempt at the queue unit's size and the tracker's residual against the current timeline. Against the run at ad07b75 both add the mapper's Ethernet lane count taken from a register (8af45bd), the SDRAM controller's own reset flip-flop (b44c152) and the queue unit's counters in distributed RAM. The machine ran the full-length Ethernet run, a full fade co-simulation, CI and a grade 7 run beside them (load 30 to 50 on 15 cores).

## Result

At 57ecb0c seed 2 met every clock, with `core_clk` at 78.2 MHz and `mem_clk` at 124.9 MHz, and it routed in 4 minutes. The static placer did not converge on seed 1, and the flow stopped it at 2,000 iterations (block RAM overlap 15.1%). Seeds 3 and 4 placed, with `core_clk` estimated at 58.3 and 50.7 MHz before routing, and the router was still clearing 171,000 and 152,000 arcs after 39 minutes, when we stopped them. At b44c152 seed 2 routed after 85 minutes and missed `core_clk` at 68.4 MHz; seeds 1 and 3 were still routing after two hours, with 152,000 and 97,000 arcs left, and we stopped them. Seed 4 of b44c152 was still routing when this record was written. The committed seed is not met on either commit, so the release bar is not met.

| Clock | Target | 57ecb0c seed 2 | b44c152 seed 2 | ad07b75 seed 2 |
|---|---|---|---|---|
| `core_clk` | 75 MHz | 78.2 | 68.4, missed | 80.8 |
| `mem_clk` | 100 MHz | 124.9 | 118.8 | 122.9 |
| `eth_tx_clk` | 125 MHz | 179.2 | 138.1 | 183.4 |
| `eth0_rxc` | 125 MHz | 147.8 | 173.9 | 142.7 |
| `eth1_rxc` | 125 MHz | 149.7 | 155.2 | 162.4 |
| `mdm_tx_word_clk` | 62.5 MHz | 97.7 | 98.5 | 99.9 |
| `mdm_rx_word_clk` | 62.5 MHz | 101.7 | 91.3 | 96.6 |

```
57ecb0c seed 2  Info: Max frequency for clock               '$glbnet$core_clk': 78.22 MHz (PASS at 75.00 MHz)
b44c152 seed 2  ERROR: Max frequency for clock               '$glbnet$core_clk': 68.40 MHz (FAIL at 75.00 MHz)
57ecb0c seed 1  Info: overlap: COMB=2.4%, FF=0.1%, RAM=15.1%, MUL=0.0%   (stopped at 2,000 iterations)
```

A seed whose placement leaves `core_clk` below about 60 MHz before routing has so far either missed or not finished routing, while the seeds estimated near 70 MHz routed in minutes. We have not found what in those placements congests the router.

## Utilization

At 57ecb0c: 44,298 TRELLIS_COMB and 24,469 TRELLIS_FF of 83,640, 106 DP16KD of 208, 166 TRELLIS_IO, two EHXPLLL.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,324 | 2,607 | 0 | 221 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,462 | 2,379 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,384 | 8,227 | 65 | 16 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,158 | 3,178 | 16 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 4,791 | 3,114 | 6 | 52 | 4,800 | 24 |
| Modem link, both directions | 2,779 | 1,572 | 2 | 56 | 2,400 | 8 |
| Host bus, counters, handshake | 4,811 | 2,307 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 183 | 1,205 | 0 | 0 | 0 | 0 |

The queue unit and the SDRAM controller now take 4,791 LUT4 against the customer's 4,800, and 52 DPR16X4 whose LUT sites this count leaves out.

## Worst paths

The worst `core_clk` path of seed 2 at 57ecb0c still ends in the mapper's run-list walker, now from the registered lane count (12.78 ns):

```
Source core.map.word_need_TRELLIS_FF_Q.Q
       core.map.word_valid (issue test, 4 levels) -> core.map.walker.advance -> walker.list_done (4 levels)
       -> walker.queue_count -> walker.queue[0] CE
Sink   core.map.walker.queue[0]_TRELLIS_FF_Q_9.CE      12.78 ns
```

The registered count took the lane kinds off the path but left the issue test and the walker in one cycle. The walker's segments now pass a register slice (8ffaf80), and the next run is on that commit. The worst `mem_clk` path is inside the controller, from the burst count through the read-room and last-burst tests into a bank's wait counter (8.01 ns), and no longer starts at the reset.

## Not checked

Hold was not analyzed, because nextpnr 0.11.1 gives no hold analysis for ECP5. No I/O timing was checked. Only seed 2 of each commit gave a routed report. The flow packs only the committed seed when it meets every clock, so it packed nothing.

![placement, seed 2 at 57ecb0c](2026-12-21-grade8-57ecb0c-seed2.png)

The picture shows seed 2 at 57ecb0c, in the colours of the earlier records.
