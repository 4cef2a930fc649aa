# Netlist smoke test at 1839086

`make netlist-smoke` from a clean archive of 1839086, beside `make pnr`, `make pnr-grade7`, the two-image framed bench and the framer bench runs on the same machine. Against dd8d060 the RTL adds the E1 search's count of double frames (five bits of each monitor's state) and its rule that takes a completed clean phase after 31 double frames. The netlist is the one `synth_ecp5 -nowidelut` gives for the whole design, simulated with the Yosys cell models and our models of the PLL, clock and DDR cells.

| Run | Time | Result |
|---|---|---|
| `rtl` | 9 s | smoke passes at 16,350 ns, 7,826 four-state checks of 112 pins, no unknown value |
| `planted` | 9 s | the x forced on `host_irq_n` at 10 us is caught |
| `pins` | 58 s | netlist mode on the RTL, smoke passes at 84,250 ns, 60,442 checks |
| `netlist` | synthesis 410 s, compile 1,136 s, simulation 690 s | smoke passes at 84,250 ns, 60,444 checks, no unknown value |

```
smoke: PASS at 84250.0 ns
four-state: PASS 60444 checks of 112 pins from  5000.0 ns
PASS netlist in 690 s
4 passed, 0 failed
```

The whole target took about 38 minutes.

Not checked: the netlist is checked at the pins only, in the smoke case's 84 us; it does not run the two-image or line cases, and the smoke case does not reach the E1 search's limit.
