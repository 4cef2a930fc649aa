# Line coverage at 616d97c

We ran `make coverage` (`tests/coverage.sh`) on a clean clone of 616d97c: every Verilator testbench that CI runs, now with the Ethernet core and two-image Ethernet benches, the delay case, the counter bank's collector test and the framers' searches, built with `--coverage-line` and merged. It took 1,706 s with 160 data files.

## Result

97.3% of the 4,172 measured lines of `rtl/` have a hit, against the release's 90%. Every folder is above 92%.

| Folder | Lines | Hit | Cover |
|---|---|---|---|
| `rtl/circuit/` | 638 | 625 | 98.0% |
| `rtl/common/` | 117 | 117 | 100.0% |
| `rtl/eth/` | 345 | 335 | 97.1% |
| `rtl/framer/` | 444 | 442 | 99.5% |
| `rtl/host/` | 617 | 572 | 92.7% |
| `rtl/link/` | 399 | 394 | 98.7% |
| `rtl/queue/` | 840 | 823 | 98.0% |
| `rtl/recovery/` | 653 | 638 | 97.7% |
| `rtl/top/` | 119 | 114 | 95.8% |
| total | 4,172 | 4,060 | 97.3% |

The files below 90% are `rtl/host/register_bank.sv` (87.7%), `rtl/top/ethernet_core.sv` (82.4%) and `rtl/queue/queue_unit.sv` (38.9%); all their misses are in the first group below. Ten files have no line points (packages, and the pad and PHY wrappers of cells). The per-file table is in `build/coverage/report.txt` of the run.

## The 112 lines without a hit

We read every line of `build/coverage/uncovered.txt`. They fall in four groups.

- Function bodies, 67 lines. Verilator 5.046 gives no hit to many lines inside functions, whether the function runs or not: the register bank's three read selects (`circuit_value`, `ethernet_value`, `system_value`, 30 lines), which the host bench's register reads exercise word by word, the queue unit's constant `counter_index`, the MAC receiver's receive FIFO ladder, the filter engine's wrap of a count difference and its constant `nine_table`, the tracker's copy-count select, and the counter index functions of `circuit_core` and `ethernet_core` (`is_drop`).
- Default arms of complete `case` statements, 4 lines: the demapper's output state, the MAC receiver's read state, the MAC transmitter's state and the list guard's list state. They cannot be reached.
- Rare paths that no CI bench reaches, 40 lines: the demapper's drop of an over-long frame without an end (two lines), the mapper's skipped frame when the next frame does not start in time, the profile table's check cut by a host write or a size write (seven lines) and a valid size write, the framer's zero-run reset in one state, the list guard's lock and unlock requests in the closing states, the handshake's refusal of an `ACCEPT` whose target list became unusable while it was pending (eight lines), the bank's seconds tick (CI runs never reach a second; the line fault cases of `make long` do), the link receiver's deskew pop of lanes that all wait on different markers and its pending-count saturation, the link transmitter's stray word count, the prefetch FIFO's push and pop of a tag in one cycle with two tags held (five lines), the SDRAM controller's decode of a length below the shortest frame, and the filter engine's clamp of its integral at the negative end.
- One line of an asynchronous reset flop: the release of each MAC receiver's local reset (`ethernet_core.sv` line 89), which every Ethernet bench goes through; Verilator counts no hit on the `else` arm of this `always_ff` with an asynchronous reset.

None of these is a line that the design needs in ordinary service and that no test reaches, except the rare paths listed, which are fault handling.

## Not checked

Coverage was measured on the CI benches only; `make long`, `make eth-long` and the full fade add their own lines, which this figure does not count.
