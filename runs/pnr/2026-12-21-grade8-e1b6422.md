# Place and route of the whole design on grade 8, commit e1b6422

We ran `make pnr` (`flow/pnr.sh 8`, seeds 1 to 4 side by side) from a clean clone of commit e1b6422, which has the recovery channel's input stages. Synthesis is Yosys `synth_ecp5 -nowidelut`, placement and routing nextpnr-ecp5 0.11.1 with `--placer static`, the LPF's clock constraints and no allow-fail or allow-unconstrained option. The MACs, queues and SDRAM controller are still stubs. The run took 27 min 45 s of wall time on a machine shared with a co-simulation.

## Result

Seeds 2 and 3 met every clock, seed 4 missed `core_clk` by 0.9 MHz, and seed 1 did not finish: its static placer diverged, with the penalty growing by one unit an iteration to 3,456 after 4,000 iterations where the other seeds converged in about 560, and we stopped it after 22 minutes. The committed seed is seed 1, so the release bar (the committed seed and one other) is not met by this run.

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clk` | 75 MHz | 83.5 MHz | 76.2 MHz | 74.1 MHz, missed |
| `mem_clk` | 100 MHz | 250.4 MHz | 236.9 MHz | 258.1 MHz |
| `mdm_tx_word_clk` | 62.5 MHz | 98.1 MHz | 93.1 MHz | 94.4 MHz |
| `mdm_rx_word_clk` | 62.5 MHz | 116.2 MHz | 112.2 MHz | 105.7 MHz |
| `eth_tx_clk` | 125 MHz | 1,282 MHz | 1,412 MHz | 1,282 MHz |
| `eth0_rxc`, `eth1_rxc` | 125 MHz | 730, 607 MHz | 737, 604 MHz | 686, 600 MHz |

```
seed 2  Info:  Max frequency for clock '$glbnet$core_clk': 83.50 MHz (PASS at 75.00 MHz)
seed 3  Info:  Max frequency for clock '$glbnet$core_clk': 76.21 MHz (PASS at 75.00 MHz)
seed 4  ERROR: Max frequency for clock '$glbnet$core_clk': 74.14 MHz (FAIL at 75.00 MHz)
```

Against the first run, `core_clk` rose from 78.8 and 74.1 MHz to 83.5, 76.2 and 74.1 MHz. The bit edge clocks and the SDRAM's shifted clock have no interior paths. The longest routed delay between two domains is 3.36 ns (`core_clk` to `mem_clk`), and every other pair is below 2.5 ns, all below one period of the faster clock of the pair.

## Utilization

30,561 TRELLIS_COMB and 17,996 TRELLIS_FF of 83,640, 82 DP16KD of 208, 166 TRELLIS_IO, two EHXPLLL. The LUTs per unit are counted from the flat netlist by instance path, so they are close but not exact.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|
| Line ingress, 16 ports (framers not built) | 2,226 | 1,520 | 0 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,686 | 2,353 | 11 | 7,000 | 12 |
| Elastic buffers with clock recovery | 12,858 | 8,427 | 65 | 17,600 | 64 |
| Gigabit MACs over RGMII (stubs) | 0 | 20 | 0 | 4,000 | 12 |
| Classifier, queues, SDRAM controller (stubs) | 0 | 152 | 0 | 4,800 | 24 |
| Modem link, both directions | 2,324 | 1,328 | 2 | 2,400 | 8 |
| Host bus, counters, handshake | 4,274 | 3,184 | 4 | 2,600 | 4 |
| Clocking, resets and glue | 123 | 1,132 | 0 | 0 | 0 |

## Worst paths

The frame tracker is no longer on the critical path. Every seed's worst `core_clk` path now starts at the link receiver's frame FIFO, whose block RAM output is not registered (4.26 ns clock to output), and ends in the demapper's header CRC:

```
seed 3  Source core.link_rx.frame_fifo.block.memory.0.0.DOB16   clk-to-q 4.26
        core.demap.live, ring_room, stamps, ring.a_write, rx_eof, word_index
        Sink   core.demap.header_crc_TRELLIS_FF_Q_2.CE          setup 13.12
        5.52 ns logic, 7.60 ns routing
```

The next fix is to register that block RAM's output, with the FIFO's valid one cycle later, which takes 4 ns off this path.

## Not checked

Hold was not analyzed, because nextpnr 0.11.1 gives no hold analysis for ECP5. No I/O timing was checked. `flow/pnr_report.py` reported all four seeds, seed 1 as failed with exit status 143 and no report.

![placement, seed 2](2026-12-21-grade8-seed2.png)

The picture shows seed 2: the recovery channels in red, the mapper in blue, the demapper in light blue, the host unit in orange and the modem link in green, and the I/O cells in grey along the edges.
