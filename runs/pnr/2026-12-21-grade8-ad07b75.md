# Place and route on grade 8 at ad07b75, with the queue unit's counter sums registered

We ran `make pnr` (`flow/pnr.sh 8`, seeds 1 to 4 side by side) on the tree of commit ad07b75. Against the run at ff61a73 it adds the registered inputs of the queue unit's counter sums and the register slice on their stream (08606dd), the 8 KB transmit FIFOs (d55d07c, four more DP16KD) and the queue table as a packed array for Icarus (6ae18d7). Synthesis, placer, router and options are as before. The machine ran the two-image Ethernet benches, a full fade co-simulation and out-of-context runs beside it (load 40 to 52 on 15 cores).

## Result

Seed 2 met every clock, with `core_clk` at 80.8 MHz. Seed 4 missed `core_clk` by 1.6 MHz. Every seed converged its static placement in about 570 iterations. Seeds 1 and 3 were still routing after 60 minutes (49,000 and 56,000 router iterations, 75 and 40 wires over capacity) with `core_clk` estimated at 69.0 and 64.9 MHz, and we stopped them to start the next run with the fix below, so they gave no routed timing. The committed seed is therefore not met, and the release bar is not met.

| Clock | Target | Seed 2 | Seed 4 | Seed 4 at ff61a73 |
|---|---|---|---|---|
| `core_clk` | 75 MHz | 80.8 | 73.4, missed | 77.8 |
| `mem_clk` | 100 MHz | 122.9 | 101.5 | 106.7 |
| `eth_tx_clk` | 125 MHz | 183.4 | 181.8 | 170.7 |
| `eth0_rxc` | 125 MHz | 142.7 | 139.8 | 165.1 |
| `eth1_rxc` | 125 MHz | 162.4 | 163.3 | 163.0 |
| `mdm_tx_word_clk` | 62.5 MHz | 99.9 | 98.7 | 92.2 |
| `mdm_rx_word_clk` | 62.5 MHz | 96.6 | 96.5 | 91.2 |

```
seed 2  Info: Max frequency for clock               '$glbnet$core_clk': 80.81 MHz (PASS at 75.00 MHz)
seed 4  ERROR: Max frequency for clock               '$glbnet$core_clk': 73.35 MHz (FAIL at 75.00 MHz)
seed 1  Info: Max frequency for clock               '$glbnet$core_clk': 69.01 MHz (FAIL at 75.00 MHz)   (router estimate, stopped)
seed 3  Info: Max frequency for clock               '$glbnet$core_clk': 64.85 MHz (FAIL at 75.00 MHz)   (router estimate, stopped)
```

No worst path ends in the queue unit's counters any more.

## Utilization

45,747 TRELLIS_COMB and 25,306 TRELLIS_FF of 83,640, 106 DP16KD of 208, 166 TRELLIS_IO, two EHXPLLL.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,308 | 2,607 | 0 | 221 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,944 | 2,376 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,126 | 8,242 | 65 | 32 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,139 | 3,178 | 16 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 6,327 | 3,939 | 6 | 16 | 4,800 | 24 |
| Modem link, both directions | 2,845 | 1,572 | 2 | 56 | 2,400 | 8 |
| Host bus, counters, handshake | 4,409 | 2,307 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 155 | 1,205 | 0 | 0 | 0 | 0 |

The MACs take 16 block RAMs against 12, because each transmit FIFO now holds a radio frame's Ethernet bytes.

## Worst paths

On all four seeds the worst `core_clk` path now runs inside the mapper, from a lane kind of the word under construction through the count of its Ethernet lanes, the issue test and the run-list walker into the walker's queue enable (12 logic levels, 13.63 ns on seed 4, 12.37 ns on seed 2):

```
seed 4  Source core.map.word_TRELLIS_FF_Q_38.Q
        core.map.issued_ram ... -> core.map.word_valid_LUT4_C (5 levels) -> core.map.walker.advance
        -> walker.list_done -> walker.pending -> walker.queue[0] CE
        Sink   core.map.walker.queue[0]_TRELLIS_FF_Q_7.CE      13.63 ns
```

The worst `mem_clk` path of seed 4 starts at the clock and reset unit's `mem_reset` flip-flop and spends 4.49 ns routing from (26,42) to the SDRAM controller at (89,6) before the controller's head test and write queue count.

Two fixes followed: the mapper now counts the Ethernet lanes of a word into a register as the word is built (8af45bd, mapper 102.5 to 110.7 MHz out of context), and the SDRAM controller takes its reset from a flip-flop of its own beside it (b44c152). The next run is on b44c152.

## Not checked

Hold was not analyzed, because nextpnr 0.11.1 gives no hold analysis for ECP5. No I/O timing was checked. Seeds 1 and 3 gave no routed report. The flow packs only the committed seed when it meets every clock, so it packed nothing. The summary of this run printed seed 1's clocks from a report left by a run at 12:18, because the flow did not remove it; the flow now removes each seed's outputs before it runs (7951943), and the figures above are read from the logs of this run.

![placement, seed 2](2026-12-21-grade8-ad07b75-seed2.png)

The picture shows seed 2, with the colours of the earlier runs: recovery channels in red, mapper in blue, demapper in light blue, modem link in green, host in orange, framers in pink, MAC receivers in yellow, transmitters and MDIO in khaki, the queue unit in teal, the SDRAM controller in brown, and the I/O cells in grey.
