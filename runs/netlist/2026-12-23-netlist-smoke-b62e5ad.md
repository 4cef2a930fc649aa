# Netlist smoke test at b62e5ad

`make netlist-smoke` from a clean archive of b62e5ad, beside `make pnr`, CI and two long simulations on the same machine. Since the last netlist run (ccc846c) the RTL gained the edge clock start and the queue unit's memory-side reset flip-flop, the SDRAM controller's defence against a core reset, the event collectors, the host register read path, the framers with their 16 block RAMs and the E1 search over every phase, and the link and rings ready repairs. The netlist is the one `synth_ecp5 -nowidelut` gives for the whole design, simulated with the Yosys cell models and our models of the PLL, clock and DDR cells.

| Run | Time | Result |
|---|---|---|
| `rtl` | 12 s | smoke passes at 16,350 ns, 7,826 four-state checks of 112 pins, no unknown value |
| `planted` | 29 s | the x forced on `host_irq_n` at 10 us is caught |
| `pins` | 178 s | netlist mode on the RTL, smoke passes at 84,250 ns, 60,442 checks |
| `netlist` | synthesis 271 s, compile 411 s, simulation 276 s | smoke passes at 84,250 ns, 60,444 checks, no unknown value |

```
smoke: PASS at 84250.0 ns
four-state: PASS 60444 checks of 112 pins from  5000.0 ns
PASS netlist in 276 s
4 passed, 0 failed
```

The netlist holds 30,527 LUT4, 25,579 TRELLIS_FF, 4,762 CCU2C, 290 TRELLIS_DPR16X4 and 122 DP16KD (106 at ccc846c, the 16 more being the framers' search table).

The first try of this run, at e6766aa, did not get past the RTL compile: Icarus rejected the framer package's named assignment pattern and a variable index into a struct member. b62e5ad writes both plainly, with no change of logic, and the framer benches pass on it.

Not checked: the netlist is checked at the pins only, in the smoke case's 84 us; it does not run the two-image or line cases.
