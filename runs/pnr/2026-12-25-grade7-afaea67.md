# Place and route on grade 7 at afaea67

We ran `make pnr-grade7` from a clean archive of afaea67, beside `make pnr`, `make netlist-smoke` and CI on the same machine. It took 22 minutes. Against 1839086 the layout has three new regions and two RTL changes (floorplan note, DR-48):

- the flip-flop that resets the queue unit's memory side is held over its loads;
- the demapper and the host bank with its counter stream slices are held around their block RAMs, each plain LUT going by the registers it drives;
- the frame event collector's stream reaches the counter merge through a register slice;
- the demapper takes its NOM selection from a registered copy of the circuit modes.

## Result

All four seeds met every clock, with no router stall (router1 158 to 328 s). Hold passed on all four, the 169 clock crossings of the committed seed are within their bounds, every interface budget is positive, and the committed seed's bitstream packs.

| Clock | Target | Seed 3 (committed) | Seed 2 | Seed 1 | Seed 4 | 1839086 seed 3 |
|---|---|---|---|---|---|---|
| `core_clk` | 75 MHz | 77.0 | 75.0 | 77.9 | 79.5 | 72.5 (missed) |
| `mem_clk` | 100 MHz | 112.1 | 114.6 | 120.2 | 112.5 | 99.7 (missed) |
| `eth_tx_clk` | 125 MHz | 161.7 | 163.3 | 163.5 | 160.9 | 149.4 |
| `eth0_rxc` | 125 MHz | 135.3 | 139.7 | 145.8 | 150.8 | 142.5 |
| `eth1_rxc` | 125 MHz | 144.6 | 136.2 | 150.4 | 153.8 | 136.9 |
| `mdm_tx_word_clk` | 62.5 MHz | 83.2 | 84.0 | 83.7 | 87.2 | 85.1 |
| `mdm_rx_word_clk` | 62.5 MHz | 88.0 | 87.9 | 91.2 | 94.0 | 80.3 |

```
4 of 4 seeds met every clock
$glbnet$core_clk: worst 12.990 against nextpnr's 12.99 (core.demap.circuit_TRELLIS_FF_Q_1.Q -> core.demap.residue_held_TRELLIS_FF_Q_5.DI), difference +0.000, match; period 13.333, 23135 endpoints
169 rows, 0 over their bound, 0 unmatched
io_budget: every margin positive
```

Hold from the routed delays, with the assumed primary network skew of the note Hold timing:

| Class | Seed 3 | Seed 2 | Seed 1 | Seed 4 |
|---|---|---|---|---|
| same clock | 0.194 ns | 0.116 ns | 0.108 ns | 0.206 ns |
| gearbox | 0.578 ns | 0.573 ns | 0.505 ns | 0.402 ns |
| SDRAM I/O registers | 0.695 ns | 0.695 ns | 0.740 ns | 0.740 ns |
| RGMII I/O registers | 0.490 ns | 0.675 ns | 0.552 ns | 0.516 ns |

The narrowest interface margins of the committed seed are the SDRAM read hold, +0.176 ns at the fast corner, and the RGMII transmit window, +0.237 ns, on the assumed part, board and clock network figures (grade 8 routes in the budget's on-chip figures).

## Worst paths

From `flow/setup_paths.py`, which agrees with nextpnr's worst path of every clock on every seed:

| Seed | `core_clk` worst | Next distinct starts |
|---|---|---|
| 3 | 12.99 ns, `core.demap.circuit` to `core.demap.residue_held` | `core.map.frame_tick` to `core.host.handshake.want` 12.95, `core.host.registers.last_channel` to `core.count_slice[5]` 12.90 |
| 2 | 13.33 ns, `core.map.word` to `core.map.issued_byte[3]` (slack +0.003 ns) | |
| 1 | 12.84 ns, `core.map.word` to `core.map.issued_byte[3]` | |
| 4 | 12.57 ns, `ethernet.transmit[1].mac.fifo.rd_pointer_at_wr` to its `write_pointer` | |

The committed seed's worst path is the demapper's NOM selection. The copy of the modes that the demapper registers has the same inputs and reset as the recovery channel's own copy in its first stage, and synthesis merged the two, so the selection starts from `core.recovery.stage1` at (60,64) to (60,67), just above the demapper's region, and runs to the fill adders at (99,90) inside it. At 1839086 it started from the host's mode register across the die. Seed 2 meets by 0.003 ns on the mapper's word to its issued byte registers, a path of eight LUT levels from the word register at row 57 to the issued byte RAM at rows 32 to 41.

## Probes before the layout

Each probe ran nextpnr with the flow's options on a netlist synthesized outside the flow and a floorplan outside the tree. None of them is a result of the flow.

| Probe | Change | Grade 7 `core_clk` by seed (3, 2, 1, 4) | Cause found |
|---|---|---|---|
| 826edf7 | none, seed 3 only | 72.47 (and `mem_clk` 99.67) | as at 1839086 |
| 1 | memory reset and demapper regions by name only | 69.3, stalled, 69.5, 71.5 | the frame event collector, held by the demapper, and the counter merge by the modem link formed a cross-die handshake (14.44 ns) |
| 2 | probe 1 with the frame event slice and the registered modes | stalled, 74.97, 76.05, 76.80 | the host's counter grant and register read selection ran between rows 25 to 35, by the counter slices, and the bank at rows 63 to 72 (13.34 ns on seed 2), and LUTs named after other units in and out of the name-only region |
| 3 | probe 2 with owned regions for the demapper and the host bank | 76.98, 75.02, 77.87, 79.53 | this layout |

`mem_clk` met on every routed seed of every probe with the memory reset region (105.4 to 120.2 MHz on grade 7). In probe 2 seed 3 on grade 7 and seed 1 on grade 8 sat in router1 with about 180,000 arcs left after 1,100 s and were stopped. Probe 3 on grade 8 met every clock on all four seeds with every route under 200 s.

Placement of the committed seed: `2026-12-25-grade7-afaea67-seed3.png`.

## Not checked

- The hold and I/O figures rest on the assumed clock network and part figures of the notes Hold timing and I/O timing budget; the budget's assumed on-chip figures are grade 8's.
- The margins are small: seed 2 meets `core_clk` by 0.003 ns and the committed seed by 2.7%.
