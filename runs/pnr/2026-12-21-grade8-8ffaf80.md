# Place and route on grade 8 at 8ffaf80, with the walker's register slice

We ran `make pnr` (`flow/pnr.sh 8`, seeds 1 to 4 side by side) from a clean clone of 8ffaf80, which adds the register slice between the mapper's run-list walker and its word assembly to the run at 57ecb0c. The machine ran CI and the full-length Ethernet run beside it.

## Result

Seed 4 met every clock, with `core_clk` at 76.0 MHz. Seed 3 missed `core_clk` at 69.7 MHz. The static placer did not converge on seed 2, and the flow stopped it at 2,000 iterations (block RAM overlap 15.1%). Seed 1, the committed seed, placed with `core_clk` estimated at 51.3 MHz and was still routing, with about 156,000 arcs left, when this record was written. The release bar is not met.

| Clock | Target | Seed 4 | Seed 3 | 57ecb0c seed 2 |
|---|---|---|---|---|
| `core_clk` | 75 MHz | 76.0 | 69.7, missed | 78.2 |
| `mem_clk` | 100 MHz | 120.3 | 115.1 | 124.9 |
| `eth_tx_clk` | 125 MHz | 180.1 | 178.5 | 179.2 |
| `eth0_rxc` | 125 MHz | 141.6 | 144.7 | 147.8 |
| `eth1_rxc` | 125 MHz | 169.4 | 165.0 | 149.7 |
| `mdm_tx_word_clk` | 62.5 MHz | 93.3 | 88.9 | 97.7 |
| `mdm_rx_word_clk` | 62.5 MHz | 95.4 | 88.2 | 101.7 |

```
seed 4  Info: Max frequency for clock               '$glbnet$core_clk': 75.96 MHz (PASS at 75.00 MHz)
seed 3  ERROR: Max frequency for clock               '$glbnet$core_clk': 69.70 MHz (FAIL at 75.00 MHz)
seed 2  Info: overlap: COMB=2.4%, FF=0.3%, RAM=15.1%, MUL=0.0%   (stopped at 2,000 iterations)
```

44,269 TRELLIS_COMB and 24,503 TRELLIS_FF of 83,640, 106 DP16KD.

## Worst paths

The mapper's walker is on neither routed seed's worst path any more. The two worst `core_clk` paths are now:

```
seed 3  Source ethernet.queues.manager.stage2_queue_TRELLIS_FF_Q.Q
        manager.reading -> manager.reads_out -> manager.admit -> total adder (CCU2C chain)
        Sink   ethernet.queues.manager.total_TRELLIS_FF_Q_14.DI        14.35 ns
seed 4  Source core.recovery_events.count_valid_TRELLIS_FF_Q.Q
        host.registers.pick (grant of the seven counter streams) -> frame_events.count_valid
        Sink   core.frame_events.pending_TRELLIS_FF_Q_3.DI              13.16 ns
```

The first runs from the queue manager's stage 2 through the admission result into the shared adder of the total occupancy, which the third attempt at the unit's size introduced. The second is the counter bank's grant reaching an event collector's pending flags in one cycle, the same shape as the queue counters' path of ff61a73; a register slice on each remaining counter stream at the host's boundary, as the queue stream has, would remove it. Neither fix was made before this record.

## Not checked

Hold and I/O timing were not checked. Seeds 1 and 2 gave no routed report. The committed seed did not meet, so the flow packed nothing.

![placement, seed 4](2026-12-21-grade8-8ffaf80-seed4.png)

The picture shows seed 4, in the colours of the earlier records.
