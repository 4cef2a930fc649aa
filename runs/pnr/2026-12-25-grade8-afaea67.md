# Place and route on grade 8 at afaea67

We ran `make pnr` from a clean archive of afaea67, beside `make pnr-grade7`, `make netlist-smoke` and CI on the same machine. It took 20 minutes. The layout is the one of the grade 7 record of afaea67: regions for the queue unit's memory reset, the demapper and the host bank with its counter stream slices, a register slice on the frame event stream, and a registered copy of the circuit modes in the demapper.

## Result

All four seeds met every clock, with no router stall (router1 160 to 194 s), where 1839086 gave 3 of 4 with seed 1 stopped. Hold passed on all four, the 169 clock crossings of the committed seed are within their bounds, every interface budget is positive, and the committed seed's bitstream packs.

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 | 1839086 seed 3 |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 88.8 | 90.8 | 91.6 | 90.7 | 86.3 |
| `mem_clk` | 100 MHz | 128.2 | 142.3 | 137.5 | 125.8 | 112.3 |
| `eth_tx_clk` | 125 MHz | 189.7 | 192.4 | 192.7 | 188.8 | 176.4 |
| `eth0_rxc` | 125 MHz | 163.3 | 163.7 | 164.0 | 159.7 | 165.6 |
| `eth1_rxc` | 125 MHz | 171.9 | 158.6 | 172.9 | 158.3 | 169.5 |
| `mdm_tx_word_clk` | 62.5 MHz | 98.9 | 99.2 | 101.0 | 101.6 | 94.6 |
| `mdm_rx_word_clk` | 62.5 MHz | 102.5 | 105.9 | 101.2 | 104.8 | 94.9 |

```
4 of 4 seeds met every clock
$glbnet$core_clk: worst 11.262 against nextpnr's 11.26 (core.map.word_TRELLIS_FF_Q_10.Q -> core.map.issued_byte[3]_TRELLIS_FF_Q.DI), difference +0.002, match; period 13.333, 23135 endpoints
169 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

Hold from the routed delays, with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|
| same clock | 0.078 ns | 0.160 ns | 0.078 ns | 0.074 ns |
| gearbox | 0.580 ns | 0.665 ns | 0.562 ns | 0.450 ns |
| SDRAM I/O registers | 0.626 ns | 0.626 ns | 0.595 ns | 0.595 ns |
| RGMII I/O registers | 0.561 ns | 0.508 ns | 0.510 ns | 0.571 ns |

The narrowest interface margins are unchanged: SDRAM read hold +0.064 ns at the fast corner, RGMII transmit +0.250 ns against the assumed PHY window.

## Worst `core_clk` paths

| Seed | Worst | Next |
|---|---|---|
| 3 | 11.26 ns, `core.map.word` to `core.map.issued_byte[3]` | demapper NOM selection 11.03 ns |
| 2 | 11.02 ns, `core.host.registers.last_channel` to `core.count_slice[3]` | line ingress 14 mode to its control 10.81 ns |
| 1 | 10.92 ns, `core.demap.walker.lane` to its offsets | host counter grant 10.91 ns |
| 4 | 11.02 ns, `core.map.word` to `core.map.issued_byte[3]` | host counter grant 10.78 ns |

The demapper's stamp path and the queue unit's memory reset, which led at 1839086 (11.58 and 8.91 ns on this grade), no longer appear among the worst.

## Utilization

45,167 TRELLIS_COMB and 25,720 TRELLIS_FF of 83,640, 122 DP16KD of 208, 167 I/O of 365, both PLLs.

| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |
|---|---|---|---|---|---|---|
| E1/DS1 framers, with the 16 line ingress ports | 4,331 | 2,885 | 16 | 114 | 7,200 | 0 |
| Mapper and demapper with profile tables | 5,799 | 2,413 | 11 | 39 | 7,000 | 12 |
| Elastic buffers with clock recovery | 13,503 | 8,418 | 65 | 16 | 17,600 | 64 |
| Gigabit MACs over RGMII | 3,146 | 3,178 | 16 | 14 | 4,000 | 12 |
| Classifier, queues, SDRAM controller | 5,203 | 3,262 | 6 | 52 | 4,800 | 24 |
| Modem link, both directions | 2,852 | 1,593 | 2 | 57 | 2,400 | 8 |
| Host bus, counters, handshake | 5,059 | 2,594 | 6 | 0 | 2,600 | 4 |
| Clocking, resets and glue | 260 | 1,497 | 0 | 0 | 0 | 0 |

LUTs by instance name are approximate, because Yosys names some cells after the net they drive.

Placement of the committed seed: `2026-12-25-grade8-afaea67-seed3.png`.

## Not checked

- The hold and I/O figures rest on the assumed clock network and part figures of the notes Hold timing and I/O timing budget.
