# Place and route on grade 8 at ff61a73, with the register slice, the local receive resets and the review fixes

We ran `make pnr` (`flow/pnr.sh 8`, seeds 1 to 4 side by side) from a clean clone of commit ff61a73. Against the run at f7c34ea it adds the register slice in front of the mapper's GFP input and the receive resets taken locally (fc53d9b), the fixes of the queue unit, the SDRAM controller and the MAC receiver's class ladder, the host test and counter changes, and the tracker's history read a stage early (e092659). Synthesis, placer, router and options are as before, with the new stop for a static placement that has not converged in 2,000 iterations. The machine was loaded with co-simulations, coverage builds and the two-image benches throughout (load 25 to 80 on 15 cores), and the run took about 75 minutes to its third seed.

## Result

Seed 4 met every clock. Seed 1, the committed seed, missed `core_clk` by 0.5 MHz. The flow stopped seed 2 at 2,000 iterations of the static placer with the block RAM overlap at 19.6%, which is the new stop doing its job on a real case. Seed 3 converged its placement and was still in the router's early passes, with about 178,000 wires over capacity after 42,000 iterations, when the two-image and CI runs needed the machine, and we stopped it, so it gave no timing. The release bar (the committed seed and one other) is therefore not met.

| Clock | Target | Seed 1 | Seed 4 | Seed 1 at f7c34ea |
|---|---|---|---|---|
| `core_clk` | 75 MHz | 74.5, missed | 77.8 | 76.0 |
| `mem_clk` | 100 MHz | 119.8 | 106.7 | 111.0 |
| `eth_tx_clk` | 125 MHz | 178.3 | 170.7 | 178.0 |
| `eth0_rxc` | 125 MHz | 140.5 | 165.1 | 140.9 |
| `eth1_rxc` | 125 MHz | 168.3 | 163.0 | 127.4 |
| `mdm_tx_word_clk` | 62.5 MHz | 95.4 | 92.2 | 96.2 |
| `mdm_rx_word_clk` | 62.5 MHz | 84.2 | 91.2 | 91.7 |

```
seed 1  ERROR: Max frequency for clock               '$glbnet$core_clk': 74.47 MHz (FAIL at 75.00 MHz)
seed 4  Info: Max frequency for clock               '$glbnet$core_clk': 77.83 MHz (PASS at 75.00 MHz)
seed 2  static placer stopped after 2,000 iterations, last Info: overlap: COMB=2.2%, FF=0.3%, RAM=19.6%, MUL=0.0%
```

The receive clocks gained 20 to 40 MHz from the local reset flip-flop, and the mapper's Ethernet input is no longer on any worst path. The longest routed delay between two clock domains on seed 4 is 2.85 ns (`core_clk` to `mem_clk`), then 2.53 ns (`core_clk` to `mdm_tx_word_clk`) and 2.33 ns (`core_clk` to `eth_tx_clk`), all below one period of the faster clock of the pair.

## Utilization

45,619 TRELLIS_COMB and 25,090 TRELLIS_FF of 83,640, 102 DP16KD of 208, 166 TRELLIS_IO, two EHXPLLL.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,371 | 2,607 | 0 | 221 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,831 | 2,376 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,087 | 8,242 | 65 | 32 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,120 | 3,136 | 12 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 6,423 | 3,765 | 6 | 16 | 4,800 | 24 |
| Modem link, both directions | 2,817 | 1,572 | 2 | 56 | 2,400 | 8 |
| Host bus, counters, handshake | 4,322 | 2,307 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 154 | 1,205 | 0 | 0 | 0 | 0 |

The queue unit grew by about 940 LUT4 with the review fixes (stray returns, the frame found in hunt, the controller's write queue). It, the modem link and the host unit are above the customer's estimates.

## Worst paths

Both worst `core_clk` paths now end in the queue unit's counter sums (`queue_counters`), which take the admission result and the host's `count_ready` in the same cycle as their adders:

```
seed 1  Source ethernet.queues.manager.stage2_queue_TRELLIS_FF_Q_1.Q
        ethernet.queues.refused_class[1] (46,14) -> (46,38), manager.admit, (49,11) -> (14,18) 2.18 ns
        Sink   ethernet.queues.counters.pulse_pending_TRELLIS_FF_Q_31.DI    13.43 ns
seed 4  Source core.host.registers.last_channel_TRELLIS_FF_Q_1.Q
        Sink   ethernet.queues.counters.count_index_TRELLIS_FF_Q.LSR         12.85 ns
```

The next fix is to register the pulse and amount inputs of `queue_counters` and to put a register slice on each counter stream at the host's boundary, so that neither the admission result nor the bank's arbitration reaches the sums in one cycle. It was not made before this record, so no run shows its effect.

## Not checked

Hold was not analyzed, because nextpnr 0.11.1 gives no hold analysis for ECP5. No I/O timing was checked. Seeds 2 and 3 gave no report. The flow packs only the committed seed, and only when it meets every clock, so it packed nothing. We ran `ecppack` by hand on seed 4's configuration, which gave a bitstream of 2,164,161 bytes in 18 s.

![placement, seed 4](2026-12-21-grade8-ff61a73-seed4.png)

The picture shows seed 4, with the colours of the run at f7c34ea: recovery channels in red, mapper in blue, demapper in light blue, modem link in green, host in orange, framers in pink, MAC receivers in yellow, transmitters and MDIO in khaki, the queue unit in teal, the SDRAM controller in brown, and the I/O cells in grey.
