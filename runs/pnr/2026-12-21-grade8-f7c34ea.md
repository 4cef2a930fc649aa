# Place and route of the whole design with the Ethernet path and the framers on grade 8, commit f7c34ea

We ran `make pnr` (`flow/pnr.sh 8`, seeds 1 to 4 side by side) from a clean clone of commit f7c34ea, the first commit whose top level carries the MACs, queue unit, SDRAM controller, framers and the host's counter bank. Synthesis is Yosys `synth_ecp5 -nowidelut`, placement and routing nextpnr-ecp5 0.11.1 with `--placer static`, the LPF's clock constraints and no allow-fail or allow-unconstrained option. The machine ran co-simulations and other builds beside it (load 30 to 70 on 15 cores).

## Result

Seed 1, the committed seed, met every clock. Seed 2 missed `core_clk` and `eth0_rxc`. Seed 3's static placer kept a block RAM overlap of 15.7% while its penalty grew by one unit an iteration, and we stopped it by hand at iteration 2,700, where the other seeds had converged in 460 to 730. Seed 4 placed and then routed for 68 minutes without converging (12,275 overused wires at iteration 238,000, after 11,350 a thousand iterations before), and we stopped it to free the machine for the next run, so it gave no final timing.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `core_clk` | 75 MHz | 76.0 | 70.9, missed |
| `mem_clk` | 100 MHz | 111.0 | 112.8 |
| `eth_tx_clk` | 125 MHz | 178.0 | 161.8 |
| `eth0_rxc` | 125 MHz | 140.9 | 124.7, missed |
| `eth1_rxc` | 125 MHz | 127.4 | 131.6 |
| `mdm_tx_word_clk` | 62.5 MHz | 96.2 | 98.2 |
| `mdm_rx_word_clk` | 62.5 MHz | 91.7 | 89.0 |

```
seed 1  Info: Max frequency for clock               '$glbnet$core_clk': 75.98 MHz (PASS at 75.00 MHz)
seed 1  Info: Max frequency for clock '$glbnet$eth1_rxc$TRELLIS_IO_IN': 127.36 MHz (PASS at 125.00 MHz)
seed 2  ERROR: Max frequency for clock '$glbnet$eth0_rxc$TRELLIS_IO_IN': 124.69 MHz (FAIL at 125.00 MHz)
seed 2  ERROR: Max frequency for clock               '$glbnet$core_clk': 70.88 MHz (FAIL at 75.00 MHz)
seed 3  Info: overlap: COMB=2.1%, FF=0.2%, RAM=15.7%, MUL=0.0%
seed 3  Info: iter=2700 steplen=1.766976 a=1352.806274 penalty=[2167.06, 2167.06, 2167.06, 2167.06]
```

The longest routed delay between two clock domains on seed 1 is 2.66 ns (`core_clk` to `mdm_tx_word_clk`), and every pair is below one period of its faster clock (`core_clk` to `mem_clk` 2.57 ns, `core_clk` to `eth_tx_clk` 2.46 ns, the receive clocks to `core_clk` 1.14 and 1.20 ns). The asynchronous reset paths show as `<async>` in the report and are not timed.

## Utilization

44,503 TRELLIS_COMB and 24,541 TRELLIS_FF of 83,640, 102 DP16KD of 208, 166 TRELLIS_IO, two EHXPLLL. The LUTs per unit are counted from the flat netlist by instance path, so they are close but not exact. The classifier sits in the MAC receivers and is counted there.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,391 | 2,607 | 0 | 221 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,354 | 2,376 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,073 | 8,177 | 65 | 32 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,111 | 3,134 | 12 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 5,483 | 3,349 | 6 | 10 | 4,800 | 24 |
| Modem link, both directions | 2,841 | 1,572 | 2 | 56 | 2,400 | 8 |
| Host bus, counters, handshake | 4,735 | 2,307 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 109 | 1,139 | 0 | 0 | 0 | 0 |

The queue unit, the modem link and the host unit are above the customer's estimates, and the host uses six block RAMs against four (two for the counters, four for the host copy of the run lists).

## Worst paths and fixes

The worst `core_clk` path of seeds 1 and 2 is new. Until now the mapper's Ethernet input was tied valid, and synthesis removed it. The GFP encapsulator's valid now enters the mapper's issue logic and its Ethernet staging in one cycle, 14.1 ns on seed 2:

```
seed 2  Source core.map.word_TRELLIS_FF_Q_38.Q            clk-to-q 0.40
        core.map.word_valid ... core.map.advance ... core.map.staged_left
        ethernet.queues.encapsulator.held_valid_LUT4_B_Z_LUT4_C.D
        Sink   core.map.staged_TRELLIS_FF_Q_41.DI           14.11 ns
```

Seed 2's `eth0_rxc` path starts at the receive reset's synchronizer beside the pins and runs 2.89 ns over the die into the receiver's commit logic:

```
seed 2  Source clocks.eth0_rx_reset_TRELLIS_FF_Q.Q
        routing 2.89 Net eth0_rx_reset (16,50) -> (51,26)
        Sink   ethernet.receive[0].mac.fifo.committed_frames_TRELLIS_FF_Q_9.DI   8.02 ns
```

Commit fc53d9b puts a register slice with a spare entry (`stream_register`) between the encapsulator and the mapper, so every signal the mapper sees from the Ethernet side leaves a flip-flop, and takes each receive reset again in a flip-flop of its own inside the Ethernet core. The next run is at a later commit with these changes. `flow/pnr.sh` now stops a static placement that has not converged in 2,000 iterations and reports the seed as diverged, instead of leaving it to run.

## Not checked

Hold was not analyzed, because nextpnr 0.11.1 gives no hold analysis for ECP5. No I/O timing was checked. Seeds 3 and 4 gave no report.

![placement, seed 1](2026-12-21-grade8-f7c34ea-seed1.png)

The picture shows seed 1: recovery channels in red, mapper in blue, demapper in light blue, modem link in green, host in orange, framers in pink, MAC receivers in yellow, transmitters and MDIO in khaki, the queue unit in teal, the SDRAM controller in brown near the SDRAM pins, and the I/O cells in grey along the edges.
