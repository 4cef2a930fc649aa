# Ethernet core out of context, grade 8

`flow/ooc_sdram.sh 8 1 ethernet_core` lints, synthesizes and places the whole Ethernet side (both MACs, the MDIO master, the queue unit and the SDRAM controller) without its pads, each clock a third above its rate: `mem_clk` 133 MHz, `core_clk` 100 MHz, `eth_tx_clk` and both receive clocks 167 MHz. The run takes 3.5 minutes and fails on the two receive clocks.

```
Info: Max frequency for clock    'eth_tx_clk': 190.26 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'eth_rx_clk[1]': 157.28 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'eth_rx_clk[0]': 148.46 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock      'core_clk': 104.80 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock       'mem_clk': 151.79 MHz (PASS at 133.01 MHz)
```

| Clock | Target (MHz) | Units alone (MHz) | Ethernet core, seed 1 (MHz) |
|---|---|---|---|
| `mem_clk` | 133 | 175.0 to 180.9 (controller) | 151.8 |
| `core_clk` | 100 | not run here | 104.8 |
| `eth_tx_clk` | 167 | 189.3 (transmitter) | 190.3 |
| `eth_rx_clk[0]` | 167 | 173.0 (receiver) | 148.5 |
| `eth_rx_clk[1]` | 167 | 173.0 (receiver) | 157.3 |

The core takes 7,136 LUT4, 6,343 FF and 18 DP16KD. Both receive paths that miss start at the reset handshake of the receive FIFO (`fifo.wr_acknowledge`) and end in its pointer registers, with 5.3 and 4.5 ns of the 6.7 and 6.4 ns in routing. Alone the receiver meets 173 MHz, so the loss is most likely placement, since out of context nothing holds the two ports near their pins. Both receive clocks still run above their 125 MHz. We have not tried a region for the MACs, which the whole design's floorplan sets anyway.

## Not run

Seeds other than 1, grade 7 and the core with its pads or in the whole design. Lint with `verilator --lint-only -Wall` was clean on the working tree of this run.
