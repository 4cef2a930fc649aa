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
