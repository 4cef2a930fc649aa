# I/O budget at 8ffaf80

We ran the new I/O budget check on seed 4 of 8ffaf80, placed and routed on grade 8 with the options of `flow/pnr.sh` and written with `--write routed-4.json` and `--sdf top-4.sdf` as well. That seed meets every clock (`core_clk` 75.96 MHz). We then placed and routed the same design once more, seed 4, with the delay cell fix of dff59a5, whose RTL differs from 8ffaf80 only in the two pad files. Placement and routing came out the same to the last figure (`core_clk` 75.96 MHz, `mem_clk` 120.34, `eth0_rxc` 141.64), and the run took 26 min with synthesis. The method and the assumed figures are in the note I/O timing budgets.

```
python3 flow/io_budget.py <run directory> 4              # 13 to 19 s, one core
python3 flow/io_budget.py <run directory> 4 --grade 7
```

## Cause

Every DELAYG of the routed design had 0 taps. `rgmii_pads` and `mdm_rx_phy` named `SCLK_CENTERED` and `ECLK_CENTERED` by `DEL_MODE` alone. Yosys passes the cell's default `DEL_VALUE` of 0 through `read_slang`, and nextpnr takes an explicit `DEL_VALUE` over the mode, so the bitstream held no delay while our cell model simulated 39 and 11 taps. The RGMII receive hold was then short:

```
eth0_rxd[1]$tr_io$IOL   DELAY.DEL_VALUE 00000000000000000000000000000000   (routed-4.json)

RGMII: receive, hold (worst eth0_rxd[0], slow corner)
     -1.200  primary clock network insertion [assumed]
     +0.000  eth0_rxd[0] DELAYG, 0 taps [routed design]
     -0.397  margin  NEGATIVE
io_budget: 1 negative margin                               (exit 1)
```

## Fix

Both pad files set `DEL_MODE("USER_DEFINED")` with `DEL_VALUE` 39 (RGMII) and 11 (modem lanes), the counts of the two modes, so the build now has what the simulation had. The second run shows 39 taps in the ten RGMII receive cells and 11 in the four modem lanes, and every margin is positive:

```
eth0_rxd[1]$tr_io$IOL   DELAY.DEL_VALUE 00000000000000000000000000100111
     +0.975  eth0_rxd[0] DELAYG, 39 taps [routed design]
     +0.578  margin
io_budget: every margin positive                           (exit 0)
```

| Check (worst pin and corner) | 8ffaf80 | dff59a5 | Grade 7 database, dff59a5 routes |
|---|---|---|---|
| SDRAM command and write data, setup | +2.839 | +2.839 | +2.799 |
| SDRAM command and write data, hold | +3.717 | +3.717 | +3.659 |
| SDRAM read data, setup | +3.369 | +3.369 | +2.834 |
| SDRAM read data, hold (fast) | +0.064 | +0.064 | +0.176 |
| RGMII receive, setup (fast) | +1.640 | +1.006 | +0.971 |
| RGMII receive, hold | **−0.397** | +0.578 | +0.540 |
| RGMII transmit, setup and hold | +0.250 | +0.250 | +0.237 |
| Modem receive, setup (fast) | +1.506 | +1.327 | +1.254 |
| Modem receive, hold | +0.702 | +0.977 | +1.009 |
| Modem transmit, setup and hold | +1.200 | +1.200 | +1.187 |
| SPI MOSI, setup and hold | +39.000, +36.193 | same | +38.973, +36.176 |
| SPI MISO, setup and hold | +28.002, +39.106 | same | +27.677, +39.183 |
| Line RDATA, setup and hold | +27.816, +14.947 | same | +27.789, +14.920 |
| Line TDATA, setup and hold | +208.521, +207.665 | same | +208.494, +207.638 |
| MDIO write, setup and hold | +202.082, +202.879 | same | +202.056, +202.862 |
| MDIO read, setup and hold | +76.200, +44.993 | same | +76.031, +45.064 |

Margins are in ns. Under the assumed 1.2 ns clock insertion the RGMII receive margins would balance at 49 taps, about 0.83 ns each. With 49 taps the two-image Ethernet smoke case failed: its PHY model holds the data 1.2 ns either side of RXC and the bench has no clock insertion, so the delayed data missed the ideal clock edge and no frame arrived (`FAIL A-to-B port 0: 0 good, 0 refused and 0 cut at the MAC, 49 offered`). We kept 39 taps.

The SDRAM read hold at the fast corner, 0.064 ns, is the narrowest margin. The four SDRAM margins allow the SDRAM clock from 5.144 to 8.577 ns after `mem_clk`. `SDRAM_CLOCK_EIGHTHS` = 33 in `clock_reset` (`CLKOS2_CPHASE` 9, `CLKOS2_FPHASE` 1, 6.875 ns, 247.5 degrees) would centre it, with command setup and hold of 4.506 and 2.050 ns and read setup and hold of 1.702 and 1.731 ns. The phase was not changed here.

Seed 3, now the committed seed, was also budgeted from the routed netlist and SDF that the hold check's run of 8ffaf80 wrote (`core_clk` 69.70 MHz there). Its I/O cell margins are the same to the picosecond, the RGMII receive hold at −0.397 ns included, because every I/O cell route is fixed. The fabric paths of SPI, the line ports and MDIO move by up to 1.2 ns and stay above 14.4 ns. A seed 3 run of a working tree after dff59a5, written by the flow at 02:18, shows 39 and 11 taps, the I/O cell margins of the table and every margin positive.

## Checks seen failing

The check was run on bad inputs made from a small routed design of the pad layer (`build/io`), and on the first run above:

| Input | Result |
|---|---|
| 8ffaf80 seed 4, DELAYG at 0 taps | exit 1, `1 negative margin` |
| SDF with one `INTERCONNECT` misspelt | exit 1, `top-5.sdf:2000: unparsed line: (INTERCONECT ...` |
| routed netlist without the port `eth1_rx_ctl` | exit 1, `pin eth1_rx_ctl not found in the routed netlist` |
| routed netlist missing | exit 1, `routed-7.json: missing` |
| timing database missing | exit 1, `timing database /nonexistent/speed_8/cells.json: ...` |
| PLL A `CLKOS2_CPHASE` 11 in the routed netlist | exit 1, `SDRAM clock 0.208 ns after mem_clk`, `2 negative margins` |

## Not checked

- Every margin rests on assumed figures: the clock network insertion and skews, the DELAYG tap delay, the fast-corner factor and every board and part figure. None of them was measured or read from a data sheet here.
- No grade 7 routing has written an SDF, so the grade 7 column uses grade 8 routes.
- No run of a commit with the fix on the committed seed 3 was budgeted. `flow/pnr.sh` writes the routed netlist and the SDF of every seed from 601b969 on, but does not yet run this check.
- The top-level benches have no clock insertion, so they cannot show that a tap count the budget needs is also one the simulation accepts.
