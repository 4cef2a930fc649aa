# Modem link units out of context

`flow/ooc_link.sh 8 1` and `flow/ooc_link.sh 7 1` synthesize `mdm_link_tx`, `mdm_link_rx` and `link_control` each alone with `read_slang` and `synth_ecp5`, and place and route them with `nextpnr-ecp5 --85k --package CABGA381 --out-of-context`, seed 1. The targets leave a third over the clocks: 100 MHz for `core_clk` (75 MHz) and 83.4 MHz for both word clocks (62.5 MHz). Each run takes about 1.5 minutes on one core, and it fails when nextpnr misses a target or a figure is missing from its reports.

## Result

Grade 8, seed 1, routed:

| Unit | LUT4 (synth) | COMB (placed) | FF | DP16KD | LUT RAM cells | core_clk | word clock |
|---|---|---|---|---|---|---|---|
| `mdm_link_tx` | 513 | 665 | 399 | 1 | 0 | 193.8 MHz | 101.0 MHz (tx) |
| `mdm_link_rx` | 1,380 | 1,724 | 637 | 1 | 12 | 179.1 MHz | 144.1 MHz (rx) |
| `link_control` | 499 | 765 | 454 | 0 | 33 | 117.2 MHz | 269.3 (tx), 289.2 (rx) MHz |
| Total | 2,392 | 3,154 | 1,490 | 2 | 45 | | |

Grade 7, seed 1: `mdm_link_tx` 165.9 and 89.4 MHz, `mdm_link_rx` 144.8 and 126.1 MHz, `link_control` 103.0, 258.3 and 254.8 MHz. Every clock meets its target.

The customer's table allows the modem link 2,400 LUTs and 8 block RAMs. The synthesized LUT4 count is 2,392 and the link uses 2 block RAMs. The placed COMB count is higher because it also counts the LUTs behind carry chains and the 45 LUT RAM cells of the control and deskew queues.

```
Info: Max frequency for clock    'core_clk': 117.18 MHz (PASS at 100.00 MHz)     link_control
Info: Max frequency for clock 'tx_word_clk': 101.0 MHz (PASS at 83.40 MHz)       mdm_link_tx
Info: Critical path report for cross-domain path 'posedge rx_word_clk' -> 'posedge core_clk':
Info: 0.40 ns logic, 0.87 ns routing
```

The longest cross-domain path in the three units is 1.27 ns, far inside one period of the faster clock. These are the Gray pointer and handshake bits of the crossing FIFOs. Their figure in the full design comes from the top-level run.

## What changed on the way

The first routed run at grade 8 passed, with 3,094 synthesized LUT4. The decoder encoded its result twice to find errors, and the deskew queues were 352 flops with wide read multiplexers. The decoder now checks the legality of each sub-block, the encoder takes its disparity from its sub-blocks, and the deskew queues sit in LUT RAM.

The first run at grade 7 then failed in the transmitter:

```
ERROR: Max frequency for clock    'core_clk': 99.01 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'tx_word_clk': 80.64 MHz (FAIL at 83.40 MHz)
```

Both paths ran through the crossing FIFO's Gray decode of the other side's pointer into the ready and fetch logic, and the start-level compare sat between the FIFO level and its read enable. The FIFO now registers the decoded pointer, which only delays its flags by a cycle, and the transmitter compares the level a cycle early, which only delays a start.

| Run | LUT4 | tx core_clk | tx word clock | rx word clock | control core_clk |
|---|---|---|---|---|---|
| First, grade 8 | 3,094 | 111.8 | 97.5 | 117.9 | 104.1 |
| Smaller codec and queues, grade 8 | 2,340 | 106.5 | 102.2 | 125.6 | 121.9 |
| Same, grade 7 (failed) | 2,404 | 99.0 | 80.6 | | |
| Registered pointer decode, grade 8 | 2,392 | 193.8 | 101.0 | 144.1 | 117.2 |
| Registered pointer decode, grade 7 | 2,392 | 165.9 | 89.4 | 126.1 | 103.0 |

## Not checked here

- Only seed 1 was run at each grade.
- The PHY wrappers and the DDR cells are timed in the top-level run, not here, and no I/O timing of the lanes is analyzed by nextpnr.
- The transmitter's worst path on the word clock starts at the DP16KD output without its output register (4.26 ns clock to out), so it keeps the least margin, 21% at grade 8 and 7% at grade 7 against the target.

## Link repairs at 907fc40

`flow/ooc_link.sh 8 1` and `flow/ooc_link.sh 7 1` on the link RTL of 907fc40 (receiver link state and clock activity, transmitter disparity, control copies held to an empty crossing with a synchronized `pending` level toward the transmitter). Every clock meets its target.

| Unit | LUT4 | FF | grade 8 core_clk | grade 8 word clock | grade 7 core_clk | grade 7 word clock |
|---|---|---|---|---|---|---|
| `mdm_link_tx` | 554 | 473 | 194.3 MHz | 107.1 MHz (tx) | 171.6 MHz | 94.4 MHz (tx) |
| `mdm_link_rx` | 1,461 | 826 | 157.7 MHz | 109.7 MHz (rx) | 144.0 MHz | 94.9 MHz (rx) |
| `link_control` | 545 | 457 | 120.0 MHz | 303.3 (tx), 256.0 (rx) MHz | 106.1 MHz | 248.6 (tx), 241.8 (rx) MHz |

The three units take 2,560 LUT4 against the customer's 2,400.

## Control copies followed until taken (1ada979)

`flow/ooc_link.sh 8 1` on the link RTL of 1ada979, where the transmit crossing also gives the writer its count of words not yet taken (a third Gray pointer in the control FIFO) and `link_control` follows the waiting copy with it. Grade 7 was not run. Every clock meets its target.

| Unit | LUT4 | FF | grade 8 core_clk | grade 8 word clock |
|---|---|---|---|---|
| `mdm_link_tx` | 562 | 473 | 221.7 MHz | 102.7 MHz (tx) |
| `mdm_link_rx` | 1,452 | 826 | 163.4 MHz | 110.0 MHz (rx) |
| `link_control` | 551 | 475 | 115.2 MHz | 241.7 (tx), 303.8 (rx) MHz |

```
unit             LUT4   COMB     FF DP16KD  RAMW  fmax (MHz)
mdm_link_tx       562    758    473      1     4  core_clk 221.7, tx_word_clk 102.7
mdm_link_rx      1452   1998    826      1    19  core_clk 163.4, rx_word_clk 110.0
link_control      551    823    475      0    34  core_clk 115.2, rx_word_clk 303.8, tx_word_clk 241.7
```

The three units take 2,565 LUT4 against the customer's 2,400. The transmitter and receiver did not change at 1ada979 beside the new port, so their differences from 907fc40 are synthesis and placement.
