# First place and route of the whole design, grade 8

We placed and routed the whole design for the first time once the real units replaced their stubs in `downpour_top`, with `SEEDS="1 2" flow/pnr.sh 8` (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--placer static`, no allow-fail or allow-unconstrained option). The netlist came from the shared working tree at about 09:45, after commit 3c4cda0, and held recovery RTL edits that were committed later, so this run has no exact commit. The MACs, queues and SDRAM controller are still stubs.

## Result

Seed 1 met every clock and seed 2 missed `core_clk`.

```
seed 1  Info:  Max frequency for clock '$glbnet$core_clk': 78.78 MHz (PASS at 75.00 MHz)
seed 2  ERROR: Max frequency for clock '$glbnet$core_clk': 74.06 MHz (FAIL at 75.00 MHz)
```

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `core_clk` | 75 MHz | 78.8 MHz | 74.1 MHz, missed |
| `mem_clk` | 100 MHz | 285.7 MHz | 279.1 MHz |
| `mdm_tx_word_clk` | 62.5 MHz | 98.6 MHz | 96.2 MHz |
| `mdm_rx_word_clk` | 62.5 MHz | 104.0 MHz | 105.1 MHz |
| `eth_tx_clk` | 125 MHz | 1,230 MHz | 1,230 MHz |
| `eth0_rxc`, `eth1_rxc` | 125 MHz | 686, 602 MHz | 696, 571 MHz |

Utilization was 29,994 TRELLIS_COMB and 17,073 TRELLIS_FF of 83,640, 82 DP16KD of 208, 166 TRELLIS_IO and two EHXPLLL. The bit edge clocks and the SDRAM's shifted clock have no interior paths. nextpnr 0.11.1 gives no hold analysis for ECP5, so hold was not checked.

## Cause

The worst `core_clk` path of seed 2 took 13.5 ns and ran through the frame tracker's decision for one frame:

```
Source core.recovery.tracker.history.0.8_DO ... .Q            clk-to-q 0.40
       history LUT RAM, two carry chains of the residual, six LUT levels
       core.link_rx.link_down_LUT4_A_Z_LUT4_C_Z_LUT4_Z        11.54
Sink   core.recovery.tracker.lof_count_TRELLIS_FF_Q_4.CE      setup 13.50
```

The tracker alone had reached 112 MHz out of context, about a third above its clock, and the whole device took back more than that. Two things in the full design lengthened the path: the link receiver's `link_down` arrives through logic in another unit, and the frame's number and stamp come straight from the demapper's registers across the die. The specification required the tracker to finish a frame in the cycle it arrives.

## Fix

The specification now puts three register stages on every input of the recovery channel, and every rule applies to the inputs as they leave the third stage. Frames arrive at least 195 cycles apart, so the tracker can form a frame's residual and range tests while the frame is in the stages, and the frame's last cycle holds only the decision. The model and the co-simulation follow the same delay. The next run records the effect.

## Not checked

Only two seeds ran. Hold was not analyzed, and no I/O timing was checked.

![placement, seed 1](2026-12-21-grade8-first.png)

The picture shows seed 1: the recovery channels in red, the mapper in blue, the demapper in light blue, the host unit in orange and the modem link in green, and the I/O cells in grey along the edges.
