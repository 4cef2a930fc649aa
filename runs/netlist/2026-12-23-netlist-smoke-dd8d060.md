# Netlist smoke test at dd8d060

`make netlist-smoke` from a clean archive of dd8d060, beside `make pnr`, the framer long run and the out-of-context framer run on the same machine. Since b62e5ad the RTL follows each control word copy through the transmit crossing until the transmitter takes it, counts and sums the E1 search's completed phases in place of its leader and imitation rule, and gives each elastic buffer its write from registers of its own. The netlist is the one `synth_ecp5 -nowidelut` gives for the whole design, simulated with the Yosys cell models and our models of the PLL, clock and DDR cells. The same run on b11ee7e, whose RTL differs only in the E1 search, passed with the same figures.

| Run | Time | Result |
|---|---|---|
| `rtl` | 9 s | smoke passes at 16,350 ns, 7,826 four-state checks of 112 pins, no unknown value |
| `planted` | 10 s | the x forced on `host_irq_n` at 10 us is caught |
| `pins` | 64 s | netlist mode on the RTL, smoke passes at 84,250 ns, 60,442 checks |
| `netlist` | synthesis 445 s, compile 1,273 s, simulation 1,167 s | smoke passes at 84,250 ns, 60,444 checks, no unknown value |

```
smoke: PASS at 84250.0 ns
four-state: PASS 60444 checks of 112 pins from  5000.0 ns
PASS netlist in 1167 s
```

The compile and the simulation took four times as long as at b62e5ad, with the machine shared by the runs above; the whole target took 51 minutes.

Not checked: the netlist is checked at the pins only, in the smoke case's 84 us; it does not run the two-image or line cases.
