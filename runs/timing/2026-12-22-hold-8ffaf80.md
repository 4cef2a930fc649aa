# Hold timing of the grade 8 runs of 8ffaf80, seeds 4 and 3

We ran `flow/hold_check.py` on seed 4 of commit 8ffaf80, placed and routed on grade 8 with the options of `flow/pnr.sh` and written with `--write` and `--sdf` as well. That seed meets every clock (`core_clk` 75.96 MHz). We then placed and routed seed 3 of the same commit ourselves, from a copy taken with `git archive 8ffaf80`, with the synthesis command of `flow/pnr.sh` and its nextpnr options plus `--threads 1 --seed 3 --write --sdf`, in 27 minutes on one core. Seed 3 misses `core_clk` at 69.70 MHz as in the place-and-route record of 8ffaf80, which does not bear on hold. The check took 27 to 31 s and 0.86 GB per seed on one core. Before it, hold was not checked at all, because nextpnr prints nothing about hold on this design and we had shown nothing about what its silence means.

## Cause

nextpnr-ecp5 0.11.1 prints a hold line only when it counts a violation. `flow/hold_planted.sh` ran three planted pairs and the pad layer through the flow's options. A capture clock delayed through eight LUTs, a real violation of −4.451 ns, gave no hold line and exit 0, and the reverse case, with +4.110 ns of real slack, gave a false violation and exit 1:

```
late_capture   Info: Clock to clock delay posedge clock -> posedge capture_clock: 1.44 ns      (no hold line)
early_capture  Info: 1 Hold/min time violations (showing 10 worst paths):
               ERROR: Hold/min time violation for path 'posedge delayed_clock[8]' -> 'posedge capture_clock':
               Info:       hold -0.23 -0.28 Source capture_TRELLIS_FF_Q.M
```

nextpnr adds the delay between related clocks to the hold slack instead of subtracting it, counts only the cell delays of the chain, and gives the primary clock network zero delay. So the silence of either seed's log shows nothing.

## Fix

`flow/hold_check.py` times hold from the SDF and the routed netlist, with the I/O cell figures of the Trellis database, clock arrival traced through the routed tree, and an assumed skew for the primary network by the last branch that two sinks share (0, 50, 150 or 300 ps). The method is in the note Hold timing.

```
seed 4
  same-clock       0.193 ns    98441 checks  ok    $glbnet$core_clk: core.recovery.engine.clamped[3]_TRELLIS_FF_Q_36 -> core.recovery.engine.clamped[3]_TRELLIS_FF_Q_7.M (skew device)
  gearbox          0.896 ns       33 checks  ok    $glbnet$mdm_rx_word_clk: mdm_rx_lane[2]$tr_io$IOL -> core.link_rx.lanes[2].receiver.history_TRELLIS_FF_Q_3.M (skew device)
  io-sdr           0.626 ns      152 checks  ok    $glbnet$mem_clk: ethernet.cs_n_TRELLIS_FF_Q -> sdram_cs_n$tr_io$IOL.TXDATA0 (skew quadrant)
  io-ddr           0.617 ns       40 checks  ok    $glbnet$eth1_rxc$TRELLIS_IO_IN: eth1_rxd[0]$tr_io$IOL -> ethernet.receive[1].mac.rx_byte_TRELLIS_FF_Q.M (skew quadrant)
  timed endpoints: DP16KD 3566, IOLOGIC 100, SIOLOGIC 23, TRELLIS_COMB 8501, TRELLIS_FF 50724
  clock $glbnet$sdram_clk_shifted reaches 1 clock pins and times no register path
  845 launch-capture pairs between unrelated clock roots are not hold paths
  14 I/O register inputs from pins belong to the interface budgets
```

```
seed 3
  same-clock       0.074 ns    97560 checks  ok    $glbnet$core_clk: core.recovery.engine.pass_TRELLIS_FF_Q_426 -> core.recovery.engine.pass_TRELLIS_FF_Q_710.M (skew device)
  gearbox          0.468 ns       35 checks  ok    $glbnet$mdm_rx_word_clk: mdm_rx_lane[3]$tr_io$IOL -> core.link_rx.lanes[3].receiver.history_TRELLIS_FF_Q_5.M (skew row)
  io-sdr           0.626 ns      155 checks  ok    $glbnet$mem_clk: ethernet.cs_n_TRELLIS_FF_Q -> sdram_cs_n$tr_io$IOL.TXDATA0 (skew quadrant)
  io-ddr           0.542 ns       40 checks  ok    $glbnet$eth1_rxc$TRELLIS_IO_IN: eth1_rxd[0]$tr_io$IOL -> ethernet.receive[1].mac.rx_byte_TRELLIS_FF_Q_4.M (skew quadrant)
```

| Clock | Worst same-clock slack, seed 4 | Seed 3 |
|---|---|---|
| `core_clk` | 0.193 ns, different quadrants | 0.074 ns, different quadrants |
| `mem_clk` | 0.220 ns, LUT RAM write address | 0.224 ns |
| `eth0_rxc` | 0.226 ns | 0.241 ns, block RAM address |
| `eth1_rxc` | 0.324 ns | 0.326 ns |
| `eth_tx_clk` | 0.324 ns | 0.235 ns, LUT RAM write address |
| `mdm_rx_word_clk` | 0.211 ns, LUT RAM write address | 0.211 ns, LUT RAM write address |
| `mdm_tx_word_clk` | 0.251 ns, LUT RAM write data | 0.218 ns, LUT RAM write address |

On both seeds the worst `core_clk` pair is a direct connection from column 68 to column 67, across the boundary between the left and right quadrants, so the assumed 300 ps decides it. Without the assumed skew the worst pairs across quadrants have 0.493 ns (seed 4) and 0.374 ns (seed 3).

| Hold of 8ffaf80 | Before | After |
|---|---|---|
| Result | not checked | every class passes on seeds 4 and 3 |
| nextpnr log | no hold line | no hold line on either seed, shown to prove nothing |
| Worst slack | none | 0.193 ns (seed 4) and 0.074 ns (seed 3) with the assumed skew, 0.335 ns without |
| Pairs timed, seed 4 | none | 98,666 in four classes, 62,914 endpoints |

All eight lane cells of the modem link take their word clock from the divider of their own edge clock, and the forwarded clock cell takes its edge clock 1.25 VCO cycles after the bit clock, with constant data.

## Failures seen

- The planted late capture fails the check with exit 1, as it must, and the planted set passes with 0 misses. With the late capture's expectation set to a pass, `flow/hold_planted.sh` printed `MISS  late_capture: exit 1, negative derived-clock, expected exit 0` and exited 1.
- A copy of seed 4's SDF cut at 40 MB stopped the check at `top-4.sdf:237824: unparsed line: (IOPATH FCI F` with exit 1, a planted SDF cut on a line boundary stopped it at `the delay file ends before its last parenthesis closes`, a missing report or seed stopped it at `missing file`, and a planted SDF without the arc into one SDRAM output register stopped it at `no routed delay in the SDF from net mem_count[16] to sdram.data[16].pad$IOL.TXDATA0`.
- With every assumed skew doubled (`--skew 100,300,600`) the check fails by 0.107 ns on seed 4 and by 0.226 ns on seed 3, on their worst `core_clk` pairs.
- The first run on the whole design stopped at `clock pin core.recovery.circuit[14].buffer.storage.0.1.CLKB: tile X82/Y70 or its branch C78 R is not in the routing`, because block RAMs take their clock from the tiles beside them. The check now follows the routing there, as it does for I/O cells.

## Not checked

- The skew of the primary clock network is assumed, and it is the largest term of the worst slack.
- The seeds of the older grade 8 runs have no SDF or routed netlist, so only seeds 4 and 3 of 8ffaf80 were checked, and the committed seed 1 has no hold result.
- The word clock to edge clock transfer inside the x2 cells is checked by topology only, and the inputs of I/O cells from their pins are left to the interface budgets.
