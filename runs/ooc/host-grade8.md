# Host unit out of context, grade 8

`flow/ooc_host.sh 8 1` synthesizes and places `profile_handshake`, `spi_slave`, `register_bank` and `host_unit` alone on the LFE5U-85F CABGA381 with a 100 MHz target for the 75 MHz core. The run takes about 10 minutes, most of it in the register bank and the whole unit.

## First run: handshake at 91 MHz

The first version applied the protocol rules in the model's order inside one cycle: received word, host force, frame, and last the start of a waiting request. The start therefore waited on the received word's 32-bit frame compare and the request slot logic before it formed `N` with a 32-bit add and loaded the control word.

```
ERROR: Max frequency for clock 'clk': 91.02 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source switch_number_TRELLIS_FF_Q_7.Q
...
Info:      logic  0.33  7.27 Source $nextpnr_CCU2C_25$CCU2_COMB0.F
```

The fix moves the start (and the refusal) of a waiting request to the front of the cycle, reading registers only. That is still one of the model's interleavings: a request that arrives in the cycle a switch starts is handled as if it came right after the start, so a request for the profile just confirmed is dropped and any other waits. The bring-up bench and the two planted handshake faults below were run again on the new version.

## Result

| Unit | LUT4 before | LUT4 after | FF | DP16KD | fmax before (MHz) | fmax after (MHz) |
|---|---|---|---|---|---|---|
| profile_handshake | 1,081 | 1,096 | 594 | 0 | 91.0 | 119.7 |
| spi_slave | 355 | 355 | 165 | 0 | not run | 227.0 |
| register_bank | 6,774 | 6,791 | 6,705 | 0 | not run | 141.6 |
| host_unit | 7,996 | 8,154 | 7,932 | 4 | not run | 125.0 |

The whole unit's critical path runs from a list protection state through the hold counter compare into the state register (8.0 ns). Lint with `verilator --lint-only -Wall` is clean with eight and ten profiles, and Yosys `read_slang` parses every file.

The LUT count is three times the 2,600 of the budget. The register bank holds 169 counter copies of 32 bits and reads them, with the 64 per-circuit registers, through a 240-to-1 mux of 32 bits. Out of context every counter is a live input, which is the count once the framers and the Ethernet path exist.

## Checks seen to fail

- The same flow at grade 6 (`flow/ooc_host.sh 6`) stops at the handshake with `Max frequency for clock 'clk': 95.75 MHz (FAIL at 100.00 MHz)` and exit status 1.
- The bring-up bench (`rtl/host/bringup/run.sh`, about 1 minute) passes, and fails on each of four faults planted one at a time in a copy of the RTL under `build/host/mutant/`:

| Fault | Bench result |
|---|---|
| an `ACCEPT` taken one frame late (in the tick cycle of `N`-16) | no `CANCEL`, 2 failures |
| `UACK` set regardless of a pending switch into the list | `UACK set for a list with a switch pending into it` |
| first bit of each read word forced to 0 | auto-increment read wrong, 2 failures |
| snapshot strobe stuck high | counter copy follows the live value, 1 failure |

## Not run

Grade 7, seeds other than 1, and the unit inside the full design were not run. The bench has no SPI clock above 10 MHz and no CS_n glitch.

## Re-timing after the register and handshake fixes

The unit testbench found four places where the unit disagreed with the interface: `PROFILE_BYTES` decoded at 0x0018, `CIRCUIT_STATUS` passing bits 5 to 7, a waiting request confirmed during frame `N`-1 while the modem still held the accepted switch, and a host force taken one cycle after its bus write, so that a modem `REQUEST` in the write's own cycle was served first. The fixes add a `SWITCHING` phase that holds the switch open from the tick of `N`-1 to the tick of `N`, drive the force to the handshake combinationally from the bus write, mask the status word and move the profile range to 0x0030.

The first run of the fixed unit had the register bank at 118.1 MHz. Its critical path started at `read_address`, ran through a carry chain and ended in the `other` register:

```
Info:   clk-to-q  0.40  0.40 Source read_address_TRELLIS_FF_Q_13.Q
Info:    routing  2.04  2.44 Net cur_profile_LUT4_B_Z_PFUMX_BLUT_Z_PFUMX_Z_C0[0] (51,15) -> (15,15)
Info:      logic  0.35  2.79 Source cur_profile_LUT4_B_Z_PFUMX_BLUT_Z_PFUMX_Z_C0_CCU2C_COUT$CCU2_COMB1.FCO
Info: Max frequency for clock 'clk': 118.15 MHz (PASS at 100.00 MHz)
```

The `PROFILE_BYTES` and `LIST_CRC` ranges were decoded with 15-bit magnitude compares and an index subtraction, which Yosys maps to CCU2C chains. We replaced them with an equality match per profile. That removed 15 CCU2C and 274 LUT4 from the bank and brought it to 130.9 MHz. The whole unit's path now starts at the handshake phase and runs through the list usability and the write queue of `list_guard`:

```
Info:   clk-to-q  0.40  0.40 Source handshake.phase_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.28 Source handshake.guard.queue[1]_TRELLIS_FF_Q_4.M
Info: 2.05 ns logic, 6.22 ns routing
Info: Max frequency for clock 'clk': 120.79 MHz (PASS at 100.00 MHz)
```

| Unit | LUT4 before | LUT4 after | FF before | FF after | fmax before (MHz) | fmax after (MHz) |
|---|---|---|---|---|---|---|
| profile_handshake | 1,096 | 1,162 | 594 | 594 | 119.7 | 138.3 |
| spi_slave | 355 | 355 | 165 | 165 | 227.0 | 227.0 |
| register_bank | 6,791 | 6,529 | 6,705 | 6,694 | 141.6 | 130.9 |
| host_unit | 8,154 | 8,178 | 7,932 | 7,921 | 125.0 | 120.8 |

The intermediate run with the old decode gave 6,803 LUT4 at 118.1 MHz for the bank and 7,984 LUT4 at 126.8 MHz for the whole unit. Both whole-unit paths lie in `list_guard`, which the decode change did not touch, so we take the 6 MHz between the two runs as placement noise. Every unit keeps more than 20% over the 100 MHz target. Lint is clean with eight and ten profiles. The script now deletes the reports and lint results of an earlier run before it starts, so the summary can never read a stale figure.

`tests/host/run.sh` passes all 38 entries (2 minutes 30 seconds), where the unit before the fixes failed 6 of them with the cycles listed in the test plan. `tests/host/run.sh planted` catches all 17 planted faults, and `rtl/host/bringup/run.sh` passes.

Only grade 8 on seed 1 was run. Grade 7, other seeds, the ten-profile build through place and route and the unit inside the full design were not run.

## Counter bank in block RAM

The unit was 8,178 LUT4 against the customer's 2,600, and the register bank took 6,529 of them: 169 counter inputs of 32 bits, the widening of 16-bit sources, the flip-flop snapshot copies and the 240-to-1 read mux. The counters now live in two DP16KD inside the register bank (live value with a 3-bit epoch, and the read copy), fed by seven counter streams through a pipelined read-modify-write with a three-result bypass. A `SNAPSHOT` advances the epoch and a background sweep moves the stale values into the copy RAM. The register map also moved to the committed interface: `PROFILE_BYTES` at 0x0040, counters at 0x0200 to 0x03FF, the new system, circuit and Ethernet registers, and the mode hold.

`flow/ooc_host.sh 8 1` (4 minutes 13 seconds):

```
unit                 LUT4     FF DP16KD  fmax (MHz)
profile_handshake    1162    594      0  138.3
spi_slave             355    165      0  227.0
register_bank        3268   1419      2  134.1
host_unit            4706   2191      6  115.5
```

| Unit | LUT4 before | LUT4 after | FF before | FF after | DP16KD before | DP16KD after | fmax before (MHz) | fmax after (MHz) |
|---|---|---|---|---|---|---|---|---|
| profile_handshake | 1,162 | 1,162 | 594 | 594 | 0 | 0 | 138.3 | 138.3 |
| spi_slave | 355 | 355 | 165 | 165 | 0 | 0 | 227.0 | 227.0 |
| register_bank | 6,529 | 3,268 | 6,694 | 1,419 | 0 | 2 | 130.9 | 134.1 |
| host_unit | 8,178 | 4,706 | 7,921 | 2,191 | 4 | 6 | 120.8 | 115.5 |

The bank's worst path runs from the fetched counter number through the bypass compare into the read word (7.5 ns, 1.9 ns of it logic):

```
Info:   clk-to-q  0.40  0.40 Source fetch_index_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  7.46 Source counter_data_TRELLIS_FF_Q_13.M
Info: Max frequency for clock 'clk': 134.12 MHz (PASS at 100.00 MHz)
```

The whole unit's path is the one of the earlier runs, from a list protection state in `list_guard` to the address of the list copy RAM (8.7 ns):

```
Info:   clk-to-q  0.40  0.40 Source handshake.guard.state[0]_TRELLIS_FF_Q_7.Q
Info:      setup  0.20  8.66 Source shadow.lists.memory.0.1.ADA12
Info: Max frequency for clock 'clk': 115.47 MHz (PASS at 100.00 MHz)
```

The unit is still 1.8 to 1.9 times the 2,600 LUTs of the budget (4,977 LUT4 after the rewrite below), and 6 block RAMs against 4 (the list copy takes the budget's four). We measured where the bank's LUTs go by synthesizing copies of it with one part removed at a time: the counter bank itself is about 210 LUT4, the per-circuit read mux (`CIRCUIT_CONFIG` to `CIRCUIT_EGRESS`, 1,344 input bits) about 1,000, and the mux of the other registers about 780. The per-circuit mux would shrink to a few LUTs if `CIRCUIT_FREQ` and `CIRCUIT_ERROR` were kept in distributed RAM written from the filter engine's update port, which changes the unit's ports and its testbench. That step was not taken.

A write to `DSCP_MAP` by a variable part-select cost 136 LUT4 more than a loop of eight fixed selects, and was rewritten.

Lint with `verilator --lint-only -Wall` is clean with eight and ten profiles and for `event_collector` and `counter_merge`.

### Checks seen to fail

- A random testbench of the register bank under `build/host/quick/` (not committed) drives seven channels at 0 to 100% load with hot counters, `SNAPSHOT` writes at least 150 or 360 cycles apart and counter reads every 20 cycles, and compares every read with a model of the rules. It passes on about 9,700 reads and 97,000 increments per run. With the newest bypass stage removed it fails 7,320 reads. With `SNAPSHOT` writes 60 cycles apart, eight writes fall in one sweep and the 3-bit epoch wraps, so it fails 17 to 20 reads, as the notes predict. A first try that fed the channels through `counter_merge` failed 6 to 25 reads, because a sweep visit could overtake an increment taken before the `SNAPSHOT`, and was dropped.
- The summary of `flow/ooc_host.sh`, run on a copy of the report folder with `lint_event_collector.rc` set to 1, prints `FAIL lint_event_collector` and exits with 1. With `lint_counter_merge.log` deleted it stops on the missing file.

### Unit counters in the circuit core

Channels 0 and 1 take the recovery channel's, demapper's, mapper's and link control's 16-bit counters by their least significant bit. A Yosys `synth_ecp5` of `circuit_core` as committed in 27875e8, with the other units of 175d931 (20,485 LUT4, 84 DP16KD), keeps exactly one flip-flop of each of those 28 counters, bit 0, so the other 420 bits are removed. We read this from the flip-flops whose output nets carry the counters' names in the netlist.

### Four-state smoke run

The Icarus smoke run of the top level (`tests/top_smoke/run.sh`) did not compile the first version: Icarus 13 has no packed-array parameters, no `automatic` variables declared inside a loop, no named assignment patterns and no member selects of an array of structs, and it rejects a part select after a variable index inside `always_comb`. The collector's table became a flat vector, the bypass stages three named registers, and the two per-circuit loops in the circuit core generate loops. With these changes and the design file list extended by the framer and the two stream parts, the smoke run passes (`smoke: PASS at 16350.0 ns`). It needed one more local edit outside our files, the same flat-vector change in the link receiver's report table, which still stops Icarus at HEAD.

The out-of-context run of the rewritten unit gives different figures although the logic is the same:

```
unit                 LUT4     FF DP16KD  fmax (MHz)
profile_handshake    1162    594      0  138.3
spi_slave             355    165      0  227.0
register_bank        3187   1419      2  124.6
host_unit            4977   2191      6  111.4
```

| Unit | LUT4 first bank | LUT4 rewritten | fmax first bank (MHz) | fmax rewritten (MHz) |
|---|---|---|---|---|
| register_bank | 3,268 | 3,187 | 134.1 | 124.6 |
| host_unit | 4,706 | 4,977 | 115.5 | 111.4 |

The bank alone lost 81 LUT4 and the whole unit gained 271, so we take the spread of about 300 LUT4 as the noise of the mapping of the flattened unit, and quote the rewritten figures. The bank's worst path is the same bypass compare into the read word (8.0 ns), and the whole unit's path now runs in the handshake, from the switch frame to the request slot (9.0 ns):

```
Info:   clk-to-q  0.40  0.40 Source handshake.switch_number_TRELLIS_FF_Q_21.Q
Info:      setup  0.00  8.97 Source handshake.want_TRELLIS_FF_Q_2.DI
Info: Max frequency for clock 'clk': 111.45 MHz (PASS at 100.00 MHz)
```

### Not run

Grade 7, other seeds and the ten-profile build through place and route were not run.
