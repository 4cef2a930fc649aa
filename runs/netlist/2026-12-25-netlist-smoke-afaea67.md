# Netlist smoke test at afaea67

`make netlist-smoke` from a clean archive of afaea67, beside `make pnr`, `make pnr-grade7` and CI on the same machine. Against 1839086 the RTL adds a register slice between the frame event collector and the counter merge and a registered copy of the circuit modes in the demapper. The netlist is the one `synth_ecp5 -nowidelut` gives for the whole design, simulated with the Yosys cell models and our models of the PLL, clock and DDR cells.

| Run | Time | Result |
|---|---|---|
| `rtl` | 4 s | smoke passes at 16,350 ns, 7,826 four-state checks of 112 pins, no unknown value |
| `planted` | 4 s | the x forced on `host_irq_n` at 10 us is caught |
| `pins` | 164 s | netlist mode on the RTL, smoke passes |
| `netlist` | synthesis about 6 min, compile about 9 min, simulation 265 s | smoke passes at 84,250 ns, 60,444 checks, no unknown value |

```
smoke: PASS at 84250.0 ns
four-state: PASS 60444 checks of 112 pins from  5000.0 ns
PASS netlist in 265 s
4 passed, 0 failed
```

The whole target took 22 minutes.

Not checked: the netlist is checked at the pins only, in the smoke case's 84 us; it does not run the two-image or line cases.
