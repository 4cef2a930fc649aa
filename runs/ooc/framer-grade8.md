# Framer bank out of context, grade 8

`flow/ooc_framer.sh 8 1` synthesizes `framer_bank` with `synth_ecp5 -nowidelut` and places and routes it alone on the LFE5U-85F CABGA381 with a 100 MHz target for the 75 MHz core. A run takes about 70 to 90 s. The script fails when a report or figure is missing, when the bank uses a multiplier or other than the 16 block RAMs of its search table (none before the search of every monitor), or when fmax is below 100 MHz.

## First run: one combinational visit at 40.9 MHz

The first version computed a whole visit in one cycle after the state RAM read. The zero counter of the LOS detector decided whether the bit reached the AIS windows and the framer, and every later step waited on it, so the worst path ran through three carry chains and about twenty LUTs.

```
Info:   clk-to-q  0.40  0.40 Source read_bit_TRELLIS_FF_Q.Q
Info:      logic  0.35  2.83 Source read_los_LUT4_D_Z_LUT4_Z_C_CCU2C_S1_CIN_CCU2C_COUT$CCU2_COMB0.FCO
ERROR: Max frequency for clock 'clk': 40.88 MHz (FAIL at 100.00 MHz)
```

A slot comes round only every 32 cycles, so the fix adds a stage. `framer_decode` takes every compare, increment and pattern lookup of the visit from the state and the bit, and `framer_monitor` only steers the fields with those results one cycle later.

## One-phase DS1 search too slow

The bring-up bench showed ESF never aligning within 60 multiframes (180 ms) and SF taking more than 45,000 bits to realign, because each monitor tried one candidate phase at a time. We added `framer_hunter`, a parallel search over all 772 phases in distributed RAM that is lent to one hunting DS1 monitor at a time. Its first version read its table into a register, so Yosys mapped it to a DP16KD with an unregistered output, and the block RAM's 4.3 ns clock-to-output set the path:

```
Info:   clk-to-q  4.26  4.26 Source hunter.candidates.0.0.DOB7
ERROR: Max frequency for clock 'clk': 88.07 MHz (FAIL at 100.00 MHz)
FAIL framer_bank: uses a block RAM or a multiplier
```

With `ram_style = "distributed"` the table takes 147 DPR16X4 and the read multiplexer sits before the entry register.

## Result

| Build | LUT4 | DPR16X4 | CCU2C | FF | Logic cells | DP16KD | fmax (MHz) |
|---|---|---|---|---|---|---|---|
| one combinational visit | 1,682 | 74 | 72 | 721 | 2,344 | 0 | 40.9 |
| decode stage added | 1,513 | 74 | 60 | 1,022 | 2,139 | 0 | 132.7 |
| hunter in block RAM | 1,588 | 74 | 70 | 1,075 | 2,246 | 1 | 88.1 |
| hunter in distributed RAM | 1,971 | 221 | 70 | 1,055 | 3,511 | 0 | 116.2 |
| alarm second and search register fixes | 2,016 | 221 | 70 | 1,055 | 3,556 | 0 | 119.5 |
| final (pattern lookups without early returns) | 2,043 | 221 | 70 | 1,055 | 3,583 | 0 | 120.6 |

Logic cells are nextpnr's `TRELLIS_COMB` count, including the distributed RAM. The last change rewrote the two pattern lookups of the package with a result variable instead of a `return` inside the loops, because Icarus 13 crashed at run time on them. The final path runs from the read stage through the decode into the facts register:

```
Info:   clk-to-q  0.40  0.40 Source read_state_TRELLIS_FF_Q_87.Q
Info:      setup  0.00  8.29 Source facts_TRELLIS_FF_Q_38.DI
Info: 3.07 ns logic, 5.22 ns routing
Info: Max frequency for clock 'clk': 120.60 MHz (PASS at 100.00 MHz)
```

The bank is 20% above the 100 MHz target, and gives 105.8 MHz on grade 7 (`flow/ooc_framer.sh 7 1`). The customer's estimate is 7,200 LUTs and no block RAM, and the bank takes 3,583 logic cells. Lint with `verilator --lint-only -Wall` is clean.

## Checks seen to fail

- `flow/ooc_framer.sh 6 1` on the final build reports `Max frequency for clock 'clk': 93.30 MHz (FAIL at 100.00 MHz)`, prints `FAIL framer_bank: fmax 93.3 MHz is below 100 MHz` and exits with status 1.
- The run with the hunter in block RAM printed `FAIL framer_bank: uses a block RAM or a multiplier` as well as its fmax failure.

## Bring-up bench

A bench kept outside the repository drives four E1 and DS1 line streams and two egress streams with planted FAS, FPS, Ft, CRC-4, CRC-6 and E-bit faults, RAI, AIS, a zero run, yellow in ESF and SF, a framing change and an egress stream that stays all ones after AIS. It checks 13 counts and the service faults, and passes (Verilator, about 75 s). The times of every alignment, loss and alarm in its log matched hand computation from the rules. It was seen to fail on each of five faults planted one at a time in copies of the RTL:

| Fault | Bench result |
|---|---|
| loss of frame after two bad FAS words | framing errors 6, expected 8 |
| CRC-4 polynomial x^4 + x^2 + 1 | CRC-4 block errors 116, expected 7 |
| hunter never reports a phase | ESF framing and CRC-6 errors 0, expected 1 each |
| egress faults without arming | service faults 6 and 1, expected 6 and 0 |
| closing visit's status counted in the closed second | line alarm seconds 3, expected 2 |

A second bench runs 1.9 million E1 bits with one payload bit flipped in every submultiframe from multiframe 20 on, and 400 ESF multiframes with the yellow pattern in multiframes 5 to 59, while `count_ready` is low for 400 of every 2,000 cycles. It passes (Verilator, about 17 minutes):

- loss of frame at bit 1,957,377, the C4 bit of the 915th errored block of the window, as computed from the rules;
- 916 CRC-4 block errors counted, the 915 of the window and the first block after the multiframe aligned again, so none was lost to the stalls;
- ESF yellow declared at bit 121,591 and cleared at bit 1,824,623, 4,000 data-link bits after the pattern stopped, both as computed.

With the loss threshold planted at 916 errored blocks in a copy, it fails with `first loss of frame at bit 1959425, expected 1957377`.

An Icarus 13 run of the bank alone, 20,000 cycles after reset with mixed modes, LOS on half the lines and AIS on some egress streams, shows no unknown status, event or counter output. It was seen to fail, with an unknown line status 165 ns after reset, when the clearing pass after reset was removed in a copy. Icarus first crashed at run time on the bank, on the two pattern lookups of the package that returned from inside their loops, which the last change rewrote.

## Search of every monitor

The shared hunter served one DS1 monitor at a time, so after a link return the sixteen egress monitors waited for it in turn, and the E1 search checked one FAS candidate at a time. The search now keeps a table entry for every DS1 monitor and phase in block RAM, up to eight E1 candidates in each monitor's state, and an ESF confirmation by two CRC-6 checks (note Line framer reframe).

With the table read in the decode cycle, the output multiplexer of its sixteen blocks and the pattern lookup shared one cycle:

```
Info:   clk-to-q  4.26  4.26 Source hunter.candidates.0.0.DOB3
Info:      setup  0.00 13.41 Source found_TRELLIS_FF_Q.DI
Info: 6.57 ns logic, 6.84 ns routing
ERROR: Max frequency for clock 'clk': 74.58 MHz (FAIL at 100.00 MHz)
FAIL framer_bank: fmax 74.6 MHz is below 100 MHz
```

The table is now read two cycles ahead of the visit, from a copy of each slot's search phase in distributed RAM, and its output passes two registers. Synthesis kept both registers in the fabric, so the multiplexer has the cycle after the block RAM to itself:

```
Info:   clk-to-q  4.26  4.26 Source hunter.candidates.0.0.DOB6
Info:      setup  0.00  8.87 Source hunter.entry_early_TRELLIS_FF_Q_7.DI
Info: Max frequency for clock 'clk': 112.71 MHz (PASS at 100.00 MHz)
```

| Build | LUT4 | DPR16X4 | CCU2C | FF | Logic cells | DP16KD | fmax (MHz) |
|---|---|---|---|---|---|---|---|
| shared hunter (before) | 2,043 | 221 | 70 | 1,055 | 3,583 | 0 | 120.6 |
| table read in the decode cycle | 2,224 | 136 | 71 | 1,442 | 3,256 | 16 | 74.6 |
| table read two cycles ahead | 2,244 | 142 | 71 | 1,464 | 3,312 | 16 | 106.4 |
| E1 candidates written for Icarus (final) | 2,245 | 142 | 71 | 1,464 | 3,313 | 16 | 112.7 |

The bank is 13% above the 100 MHz target and 50% above `core_clk`, where it was 20% and 61%. The last change only moved the E1 candidate fields through local vectors, because Icarus 13 cannot index a field of a packed structure with a loop variable, and the difference between the last two rows is placement. It now takes 16 block RAMs against the customer's estimate of none for the framers. The first synthesis also reported a logic loop, from two variables declared inside the loop bodies of the E1 candidate slots, which read_slang kept as latches; they are declared and cleared at the top of the visit now.

## Not run

Seeds other than 1, grade 7 after the search change and the bank inside the full design were not run. The unit testbench belongs to the test plan.

## E1 search over every phase (e6766aa)

`flow/ooc_framer.sh 8 1` on the framer RTL of e6766aa, whose E1 search keeps all 512 phases in the search table in place of eight candidate slots (b62e5ad changes only how two expressions are written). Grade 7, seed 1, is below the 100 MHz target before and after the change and is not part of the bar.

| Build | LUT4 | DPR16X4 | CCU2C | FF | DP16KD | fmax, grade 8 | fmax, grade 7 |
|---|---|---|---|---|---|---|---|
| eight slots (e23cea8) | 2,245 | 142 | 71 | 1,464 | 16 | 112.7 MHz | 96.8 MHz |
| every phase (e6766aa) | 2,054 | 112 | 91 | 1,309 | 16 | 107.4 MHz | 93.4 MHz |

The worst path is the same in both, a block RAM output through the multiplexer of the sixteen blocks into the first entry register, 8.87 ns before and 9.31 ns after, with the same 5.16 ns of logic and one longer route.

## E1 search with one clean phase left (1ada979, dd8d060)

`flow/ooc_framer.sh 8 1` on the framer RTL of 1ada979, whose E1 search no longer sets any phase aside as an imitation, so the Sa8 flag leaves the table entry (8 to 6 bits) and the leader's trust, imitation count and recent-phase history leave the monitor state (211 to 201 bits), and again on dd8d060, where the leader gives way to a count and a sum of the completed phases (210 bits). Grade 7 was not run.

| Build | LUT4 | DPR16X4 | CCU2C | FF | DP16KD | Logic cells | fmax, grade 8 |
|---|---|---|---|---|---|---|---|
| every phase (e6766aa) | 2,054 | 112 | 91 | 1,309 | 16 | 2,998 | 107.4 MHz |
| one clean phase left (1ada979) | 1,953 | 108 | 82 | 1,269 | 16 | 2,847 | 115.0 MHz |
| completed phases counted (dd8d060) | 2,013 | 112 | 87 | 1,312 | 16 | 2,945 | 116.8 MHz |

```
unit           LUT4  DPR16X4  CCU2C     FF DP16KD   COMB  fmax MHz
framer_bank    1953      108     82   1269     16   2847     115.0     (1ada979)
framer_bank    2013      112     87   1312     16   2945     116.8     (dd8d060)
```

The bank stays 17% above the 100 MHz target.
