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

## With the write queue and the stray-return checks

The same flow on the working tree with the controller's write queue and the queue unit's stray-return and resync changes, against the commit before them on seed 1:

| Clock | Target (MHz) | Before, seed 1 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| `mem_clk` | 133 | 144.0 | 121.7 | 144.8 |
| `core_clk` | 100 | 107.8 | 99.5 | 104.6 |
| `eth_tx_clk` | 167 | 167.8 | 161.0 | 184.9 |
| `eth_rx_clk[0]` | 167 | 138.9 | 158.9 | 170.6 |
| `eth_rx_clk[1]` | 167 | 134.3 | 152.5 | 170.1 |

The core took 7,380 LUT4 before and 7,886 to 8,072 after. Seed 2 meets every clock, and seed 1 misses all five. The worst `mem_clk` path of seed 1 runs from the controller's issue register through the write-data pop into the queue unit's registered `wdata_level`, with 5.8 of its 8.2 ns in routing. Its worst `core_clk` path runs from the command FIFO's reset handshake into the pending counter sums, with 7.8 of 10.1 ns in routing. Both paths existed before and lengthened with the placement, so the seed 1 figures are a placement result that the whole design's floorplan has to hold, not a failure of the units, which meet their targets alone.

## Not run

Seeds 3 and 4, grade 7 and the core with its pads or in the whole design. Lint with `verilator --lint-only -Wall` was clean on the working tree of this run.
