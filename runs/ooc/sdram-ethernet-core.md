# Ethernet core out of context, grade 8

`flow/ooc_sdram.sh 8 1 ethernet_core` lints, synthesizes and places the whole Ethernet side (both MACs, the MDIO master, the queue unit and the SDRAM controller) without its pads, each clock a third above its rate: `mem_clk` 133 MHz, `core_clk` 100 MHz, `eth_tx_clk` and both receive clocks 167 MHz. A seed takes 3.5 minutes. Seed 1 fails on both receive clocks and seed 2 on port 0 alone.

```
Info: Max frequency for clock    'eth_tx_clk': 190.26 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'eth_rx_clk[1]': 157.28 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'eth_rx_clk[0]': 148.46 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock      'core_clk': 104.80 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock       'mem_clk': 151.79 MHz (PASS at 133.01 MHz)
```

| Clock | Target (MHz) | Units alone (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|
| `mem_clk` | 133 | 175.0 to 180.9 (controller) | 151.8 | 145.5 |
| `core_clk` | 100 | not run here | 104.8 | 109.5 |
| `eth_tx_clk` | 167 | 189.3 (transmitter) | 190.3 | 173.5 |
| `eth_rx_clk[0]` | 167 | 173.0 (receiver) | 148.5 | 163.6 |
| `eth_rx_clk[1]` | 167 | 173.0 (receiver) | 157.3 | 167.1 |

The core takes 7,136 LUT4, 6,343 FF and 18 DP16KD. On seed 1 both receive paths that miss start at the reset handshake of the receive FIFO (`fifo.wr_acknowledge`) and end in its pointer registers, with 5.3 and 4.5 ns of the 6.7 and 6.4 ns in routing. Alone the receiver meets 173 MHz, so the loss is most likely placement, since out of context nothing holds the two ports near their pins. Both receive clocks still run above their 125 MHz. We have not tried a region for the MACs, which the whole design's floorplan sets anyway.

## Not run

Seeds 3 and 4, grade 7 and the core with its pads or in the whole design. Lint with `verilator --lint-only -Wall` was clean on the working tree of this run.
