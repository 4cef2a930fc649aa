I/O timing budgets
==================

nextpnr times the paths between registers inside the device but none of the paths to or from a pin, so each external interface has a budget that we compute ourselves. ``flow/io_budget.py`` reads the routed netlist and the SDF of one seed, takes the I/O cell figures from the Trellis timing database and adds the board and part figures as stated assumptions. It prints the setup and hold margin of every interface and direction with each of its terms, and it exits 1 when a margin is negative or when it cannot run. The budgets in this note are those of grade 8 seed 4 at 8ffaf80 with the delay cell fix of dff59a5 (run record I/O budget at 8ffaf80). ``make pnr`` runs the budget on its committed seed, and seed 3 of 601b969 and of f688d6b gives the same SDRAM, RGMII and modem link margins to the picosecond, because those I/O cells and their routes do not move between placements. The SPI, line port and MDIO margins, which include fabric routes, move by less than 1 ns and stay above 15 ns.

Method
------

Every check is a sum of signed terms, and each term names its source:

=================  ============================================================================================
Source             Contents
=================  ============================================================================================
database           the grade's ``cells.json`` in the Trellis timing database, for the pin buffers of each I/O
                   standard and the clock to output, setup and hold of each IOLOGIC mode (OREG, TSREG, IREG,
                   ODDRX1F, IDDRX1F, ODDRX2F, IDDRX2F)
route              nextpnr's SDF of the seed, for the routes between a pin buffer, its IOLOGIC and the fabric,
                   the clock routes into each DCC or ECLKSYNCB, and the fabric flip-flops' delays and checks
routed design      nextpnr's routed netlist, for the PLL dividers and phases, the IOLOGIC modes and DELAYG tap
                   counts, and the PLL output or pin behind every I/O register's clock
assumed            figures that neither file holds, each listed below with its reason
specification      rates and windows fixed by the specification
interface          windows fixed by the note Downpour TDM interface
=================  ============================================================================================

Two gaps in the tools shape the method. The database has no clock network figure and no DELAYG figure, and nextpnr routes the global and edge clock networks at zero delay. nextpnr also writes placeholder IOLOGIC figures into its SDF (500 ps clock to output, 100 ps setup, no hold) and none at all for the pin buffers. We therefore take every IOLOGIC and pin buffer figure from the database and assume the clock insertion and the tap delay.

The database holds one corner per grade, and its minimum and maximum figures lie within 1% of each other. Every check is evaluated at a slow corner, with the largest database and route figures, and at a fast corner, with the smallest times 0.65, and the worse of the two is kept. Setup and hold requirements of cells are the same at both corners. Where both paths of a check run through the same kind of cell, their figures cancel and the assumed skews decide the margin.

The script also checks the structure that the budgets rest on, and fails if the routed design differs: every pin has its buffer, the SDRAM pins have their I/O registers on one output of the PLL that also drives the SDRAM clock pin, the DDR pins have their modes, and every receive register is clocked from its interface's own clock pin. Where an interface has several pins, each check keeps the pin with the least margin.

Assumed figures
---------------

On-chip figures are given for grade 8 at the slow corner. For grade 7 they are scaled by the database's ratio of the two grades' OREG clock to output (1.089), and at the fast corner by 0.65. The part data sheets were not available to us, so each part figure is one typical of such parts. The SDRAM figures are the specification's, from the data sheet of an ISSI IS42S32800J at the 143 MHz grade, typed in and not read from it here.

==========================================================  ===========  =====================================================================
Figure                                                      Value        Reason
==========================================================  ===========  =====================================================================
Primary clock insertion, DCC to IOLOGIC clock pin           1.2 ns       the 39 taps (about 1 ns) of SCLK_CENTERED are meant to match it
Edge clock insertion, ECLKSYNCB to IOLOGIC ECLK             0.4 ns       the 11 taps (0.28 ns) of ECLK_CENTERED are meant to match it
Skew of two primary clocks of one PLL at two I/O sites      0.3 ns       a primary tree across one corner of the die
Skew of one primary clock within one bank                   0.15 ns      neighbouring I/O cells on one branch
Skew between the two edge clocks of one bank                0.15 ns      two edge trees of one bank
DELAYG delay per tap                                        25 ps        the nominal step, as our cell model takes it
Fast corner over slow corner, on chip                       0.65         usual for a 40 nm FPGA, near the SDRAM note's 3.0 to 4.5 ns
PLL jitter and phase error between two outputs              0.15 ns      two outputs of one VCO
SDRAM board round trip, clock out and data back             0.6, 1.2 ns  the specification's assumption
SDRAM clock trace against a command or data trace           0.1 ns       traces matched in length
SDRAM tAC, tOH (CAS latency 3)                              5.4, 2.5 ns  the specification's assumption
SDRAM tIS, tIH                                              1.5, 0.8 ns  the specification's assumption
RGMII PHY data valid either side of RXC, delay mode         1.2 ns       the specification's assumption
RGMII board skew                                            0.1 ns       the specification's assumption
RGMII PHY transmit window around TXC, delay mode            0.5 ns       note Ethernet MACs and MDIO
Modem data valid either side of its clock edges             1.5 ns       half a bit (2 ns) less the modem's own skew and jitter
Modem board skew between a lane and the clock pair          0.1 ns       pairs matched in length
Modem receiver setup, hold                                  0.4, 0.4 ns  an LVDS deserializer at 250 Mb/s
SPI board round trip, SCK out and MISO back                 1.0 ns       short traces to the host
SPI board skew between SCK and MOSI                         0.2 ns       short traces to the host
SPI master MISO setup, hold                                 10, 5 ns     a microcontroller SPI port at 10 MHz
SPI master MOSI valid after the falling SCK edge, latest    10 ns        a microcontroller SPI port at 10 MHz
Line chip TDATA setup, hold to TCLK                         20, 20 ns    an E1/T1 line interface chip
MDIO board skew, round trip                                 0.5, 1.0 ns  short traces to both PHYs
PHY MDIO setup, hold to MDC                                 10, 10 ns    the usual clause 22 figures
PHY MDIO change after MDC rises, earliest                   0 ns         the usual clause 22 figure
==========================================================  ===========  =====================================================================

The line chip must hold RDATA stable for 30 ns either side of the RCLK rising edge (interface note), and a PHY changes MDIO at most 300 ns after MDC rises (specification). These are requirements on the parts and enter the budgets as they stand.

Delay cells
-----------

The routed netlist of 8ffaf80 holds 0 taps in every DELAYG. ``rgmii_pads`` and ``mdm_rx_phy`` asked for ``SCLK_CENTERED`` and ``ECLK_CENTERED`` by ``DEL_MODE`` alone. Yosys passes the cell's default ``DEL_VALUE`` of 0, and nextpnr takes any explicit ``DEL_VALUE`` over the mode, so the bitstream had no delay while our cell model simulated 39 and 11 taps. Without the delay the RGMII receive hold misses by 0.397 ns.

Both pad files now set ``DEL_MODE`` to ``USER_DEFINED`` with 39 taps for RGMII and 11 for the modem lanes, the counts of the two modes. The simulation does not change, and the built design now has the delay that the simulation had. The lint, the top-level smoke test, the top-level cases, the SDRAM bench and the two-image Ethernet smoke case pass with it.

Under the assumed 1.2 ns insertion the RGMII margins would balance at 49 taps, at about 0.83 ns each. The top-level Ethernet benches have no clock insertion, however, so a data delay longer than the PHY model's 1.2 ns valid window breaks them, and the Ethernet smoke case failed with 49 taps. We keep 39 taps and 0.578 ns of hold margin. Once the data sheet's clock insertion replaces the assumption, the tap count should be set from this budget and the bench given the same insertion.

SDRAM
-----

Times are taken from the ``mem_clk`` edge at which a command leaves the pad registers, and ``T`` is the 10 ns period. PLL A raises the SDRAM clock pin ``p`` = 5.208 ns after that edge (CLKOS2 set 25 eighths of a VCO cycle after CLKOS, 187.5 degrees), and the script reads ``p`` from the PLL settings of the routed design. The SDRAM takes the command at that edge. Read data of a READ is valid tAC after the SDRAM clock edge two periods later and holds tOH past the edge after that. The input register takes it at ``mem_clk`` edge 4 after the command, which is the controller's ``READ_DELAY`` of 5 less the pad register.

- A command or write word must reach the SDRAM tIS before the clock edge, so the setup margin is ``p`` plus the clock pin path, less the slowest command path and tIS. The slowest path is the output enable of the data pins (TSREG and the LVCMOS33 enable), which turns the bus round on the first word of a write.
- The hold margin is ``T`` - ``p`` less the clock pin path, plus the fastest command path, less tIH.
- The read setup margin is 2 ``T`` - ``p`` less tAC, the longest board round trip, the clock pin path, the input path and the IREG setup.
- The read hold margin is ``p`` - ``T`` plus tOH, the shortest round trip, the clock pin path and the input path, less the IREG hold.

SDRAM, command and write data at the SDRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  =============  ======
Term                                              Source         ns
================================================  =============  ======
**Setup, slow corner, sdram_dq[0]**
SDRAM clock phase after mem_clk (PLL parameters)  routed design  +5.208
SDRAM clock pin ODDRX1F CLK to IOLDO              database       +0.743
SDRAM clock IOLOGIC to pin buffer                 route          +0.100
SDRAM clock LVCMOS33 output buffer                database       +2.193
clock network, PLL to IOLOGIC (shifted clock)     route          +0.150
sdram_dq[0] TSREG CLK to pin                      database       -0.763
sdram_dq[0] IOLOGIC to pin buffer                 route          -0.050
sdram_dq[0] LVCMOS33 output buffer                database       -2.542
clock network, PLL to IOLOGIC (mem_clk)           route          -0.150
skew of the two primary clocks                    assumed        -0.300
board skew, clock against command                 assumed        -0.100
PLL jitter and phase error                        assumed        -0.150
SDRAM tIS                                         assumed        -1.500
margin                                                           +2.839
**Hold, slow corner, sdram_cke**
mem_clk period less the SDRAM clock phase         routed design  +4.792
SDRAM clock pin ODDRX1F CLK to IOLDO              database       -0.743
SDRAM clock IOLOGIC to pin buffer                 route          -0.100
SDRAM clock LVCMOS33 output buffer                database       -2.193
clock network, PLL to IOLOGIC (shifted clock)     route          -0.150
sdram_cke OREG CLK to pin                         database       +1.018
sdram_cke IOLOGIC to pin buffer                   route          +0.100
sdram_cke LVCMOS33 output buffer                  database       +2.193
clock network, PLL to IOLOGIC (mem_clk)           route          +0.150
skew of the two primary clocks                    assumed        -0.300
board skew, clock against command                 assumed        -0.100
PLL jitter and phase error                        assumed        -0.150
SDRAM tIH                                         assumed        -0.800
margin                                                           +3.717
================================================  =============  ======

SDRAM, read data at the input register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================================  =============  =======
Term                                                      Source         ns
========================================================  =============  =======
**Setup, slow corner, sdram_dq[0]**
capture edge 4, less the SDRAM clock phase and 2 periods  routed design  +14.792
SDRAM tAC                                                 assumed        -5.400
board round trip                                          assumed        -1.200
SDRAM clock pin ODDRX1F CLK to IOLDO                      database       -0.743
SDRAM clock IOLOGIC to pin buffer                         route          -0.100
SDRAM clock LVCMOS33 output buffer                        database       -2.193
clock network, PLL to IOLOGIC (shifted clock)             route          -0.150
sdram_dq[0] LVCMOS33 input buffer                         database       -0.970
sdram_dq[0] pin buffer to IOLOGIC                         route          -0.050
clock network, PLL to IOLOGIC (mem_clk)                   route          +0.150
skew of the two primary clocks                            assumed        -0.300
PLL jitter and phase error                                assumed        -0.150
IREG setup                                                database       -0.317
margin                                                                   +3.369
**Hold, fast corner, sdram_dq[0]**
SDRAM clock phase and 3 periods, less capture edge 4      routed design  -4.792
SDRAM tOH                                                 assumed        +2.500
board round trip                                          assumed        +0.600
SDRAM clock pin ODDRX1F CLK to IOLDO                      database       +0.480
SDRAM clock IOLOGIC to pin buffer                         route          +0.065
SDRAM clock LVCMOS33 output buffer                        database       +1.182
clock network, PLL to IOLOGIC (shifted clock)             route          +0.098
sdram_dq[0] LVCMOS33 input buffer                         database       +0.599
sdram_dq[0] pin buffer to IOLOGIC                         route          +0.033
clock network, PLL to IOLOGIC (mem_clk)                   route          -0.098
skew of the two primary clocks                            assumed        -0.195
PLL jitter and phase error                                assumed        -0.150
IREG hold                                                 database       -0.258
margin                                                                   +0.064
========================================================  =============  =======

The read hold at the fast corner is the narrowest margin of the whole device. Every SDRAM margin moves by exactly a change of ``p``, since no other term depends on it, so the four margins allow ``p`` from 5.144 to 8.577 ns. 187.5 degrees sits 0.064 ns from the early end. A phase of 33 eighths (6.875 ns, 247.5 degrees, ``SDRAM_CLOCK_EIGHTHS`` = 33 in ``clock_reset``) would centre it:

=============================  ====================  ====================
Check                          25 eighths, 5.208 ns  33 eighths, 6.875 ns
=============================  ====================  ====================
Command and write data, setup  +2.839 ns             +4.506 ns
Command and write data, hold   +3.717 ns             +2.050 ns
Read data, setup               +3.369 ns             +1.702 ns
Read data, hold                +0.064 ns             +1.731 ns
=============================  ====================  ====================

We have not moved the phase, because the clock plan and the SDRAM benches are set at 187.5 degrees, and no margin is negative. The window replaces the 3.3 to 7.1 ns that the note SDRAM controller and interface derived from lumped I/O figures. Bus turnaround is set by the controller's command spacing and is derived in that note.

RGMII
-----

Both PHYs add the clock delay in both directions, as the specification assumes. RXC therefore arrives centred in the data eye, and TXC leaves with the data.

On receive, RXC enters on a PCLK pin and reaches the IDDRX1F cells through a DCC and the primary clock network. RXD and RX_CTL pass a DELAYG of 39 taps that stands against the clock's insertion. The setup margin is the PHY's valid time before the edge less the board skew, plus the clock path, less the data path and the IDDRX1F setup. The hold margin mirrors it.

RGMII, receive
~~~~~~~~~~~~~~

=======================================  =============  ======
Term                                     Source         ns
=======================================  =============  ======
**Setup, fast corner, eth0_rxd[0]**
source data valid before the clock edge  assumed        +1.200
board skew                               assumed        -0.100
eth0_rxc input buffer                    database       +0.537
eth0_rxc pin to IOLOGIC CLK              route          +0.163
primary clock network insertion          assumed        +0.780
eth0_rxd[0] input buffer                 database       -0.537
eth0_rxd[0] pin buffer to IOLOGIC        route          -0.033
eth0_rxd[0] DELAYG, 39 taps              routed design  -0.634
eth0_rxd[0] delay to IDDRX1F             route          -0.065
IDDRX1F setup                            database       -0.305
margin                                                  +1.006
**Hold, slow corner, eth0_rxd[0]**
source data valid after the clock edge   assumed        +1.200
board skew                               assumed        -0.100
eth0_rxc input buffer                    database       -0.876
eth0_rxc pin to IOLOGIC CLK              route          -0.250
primary clock network insertion          assumed        -1.200
eth0_rxd[0] input buffer                 database       +0.876
eth0_rxd[0] pin buffer to IOLOGIC        route          +0.050
eth0_rxd[0] DELAYG, 39 taps              routed design  +0.975
eth0_rxd[0] delay to IDDRX1F             route          +0.100
IDDRX1F hold                             database       -0.197
margin                                                  +0.578
=======================================  =============  ======

On transmit, TXC comes from an ODDRX1F with 1 on the rising and 0 on the falling edge of ``eth_tx_clk``, beside the data's ODDRX1F cells on the same clock, so the PLL offset between them is 0. Their paths cancel, and the margin is the PHY's window less the clock skew within the bank and the board skew.

RGMII, transmit
~~~~~~~~~~~~~~~

=========================================  =============  ======
Term                                       Source         ns
=========================================  =============  ======
**Setup, slow corner, eth0_txd[0]**
TXC offset from the data (PLL parameters)  routed design  +0.000
eth0_txc ODDRX1F to IOLDO                  database       +0.743
eth0_txc IOLOGIC to pin buffer             route          +0.100
eth0_txc LVCMOS25 output buffer            database       +1.766
eth0_txc clock network, PLL to IOLOGIC     route          +0.150
eth0_txd[0] ODDRX1F to IOLDO               database       -0.743
eth0_txd[0] IOLOGIC to pin buffer          route          -0.100
eth0_txd[0] LVCMOS25 output buffer         database       -1.766
eth0_txd[0] clock network, PLL to IOLOGIC  route          -0.150
skew of eth_tx_clk within the bank         assumed        -0.150
board skew                                 assumed        -0.100
PHY window before TXC                      assumed        +0.500
margin                                                    +0.250
**Hold, slow corner, eth0_txd[0]**
TXC offset from the data (PLL parameters)  routed design  +0.000
eth0_txc ODDRX1F to IOLDO                  database       -0.743
eth0_txc IOLOGIC to pin buffer             route          -0.100
eth0_txc LVCMOS25 output buffer            database       -1.766
eth0_txc clock network, PLL to IOLOGIC     route          -0.150
eth0_txd[0] ODDRX1F to IOLDO               database       +0.743
eth0_txd[0] IOLOGIC to pin buffer          route          +0.100
eth0_txd[0] LVCMOS25 output buffer         database       +1.766
eth0_txd[0] clock network, PLL to IOLOGIC  route          +0.150
skew of eth_tx_clk within the bank         assumed        -0.150
board skew                                 assumed        -0.100
PHY window after TXC                       assumed        +0.500
margin                                                    +0.250
=========================================  =============  ======

The two ports' I/O tiles route alike, and the tables show the worse of the two.

Modem link
----------

Each lane runs at 250 Mb/s, so a bit lasts 4 ns. On receive, the forwarded clock enters on PCLKT7_0 and reaches the IDDRX2F cells through an ECLKSYNCB and bank 7's edge clock. The modem centres its clock in the data eye, and the lanes pass a DELAYG of 11 taps.

Modem link, receive
~~~~~~~~~~~~~~~~~~~

=======================================  =============  ======
Term                                     Source         ns
=======================================  =============  ======
**Setup, fast corner, mdm_rx_lane[0]**
source data valid before the clock edge  assumed        +1.500
board skew                               assumed        -0.100
mdm_rx_clk input buffer                  database       +0.284
mdm_rx_clk pin to IOLOGIC ECLK           route          +0.227
edge clock network insertion             assumed        +0.260
mdm_rx_lane[0] input buffer              database       -0.284
mdm_rx_lane[0] pin buffer to IOLOGIC     route          -0.033
mdm_rx_lane[0] DELAYG, 11 taps           routed design  -0.179
mdm_rx_lane[0] delay to IDDRX2F          route          -0.065
IDDRX2F setup                            database       -0.284
margin                                                  +1.327
**Hold, slow corner, mdm_rx_lane[0]**
source data valid after the clock edge   assumed        +1.500
board skew                               assumed        -0.100
mdm_rx_clk input buffer                  database       -0.437
mdm_rx_clk pin to IOLOGIC ECLK           route          -0.350
edge clock network insertion             assumed        -0.400
mdm_rx_lane[0] input buffer              database       +0.437
mdm_rx_lane[0] pin buffer to IOLOGIC     route          +0.050
mdm_rx_lane[0] DELAYG, 11 taps           routed design  +0.275
mdm_rx_lane[0] delay to IDDRX2F          route          +0.100
IDDRX2F hold                             database       -0.098
margin                                                  +0.977
=======================================  =============  ======

On transmit, the lanes leave ODDRX2F cells on ``mdm_tx_bit_clk`` (PLL B CLKOP), and the forwarded clock leaves an ODDRX2F sending 1, 0, 1, 0 on ``mdm_tx_forward_clk`` (CLKOS). The script reads the offset between the two from the PLL settings, 2.000 ns, so each clock edge falls in the middle of a bit.

Modem link, transmit
~~~~~~~~~~~~~~~~~~~~

=====================================================  =============  ======
Term                                                   Source         ns
=====================================================  =============  ======
**Setup, slow corner, mdm_tx_lane[0]**
forwarded clock after the data (PLL parameters)        routed design  +2.000
mdm_tx_clk ODDRX2F to IOLDO                            database       +0.977
mdm_tx_clk IOLOGIC to pin buffer                       route          +0.100
mdm_tx_clk LVDS output buffer                          database       +0.959
mdm_tx_clk clock network, PLL to IOLOGIC               route          +0.250
mdm_tx_lane[0] ODDRX2F to IOLDO                        database       -0.977
mdm_tx_lane[0] IOLOGIC to pin buffer                   route          -0.100
mdm_tx_lane[0] LVDS output buffer                      database       -0.959
mdm_tx_lane[0] clock network, PLL to IOLOGIC           route          -0.250
skew of the two edge clocks                            assumed        -0.150
PLL jitter and phase error                             assumed        -0.150
board skew                                             assumed        -0.100
modem setup                                            assumed        -0.400
margin                                                                +1.200
**Hold, slow corner, mdm_tx_lane[0]**
forwarded clock before the next data (PLL parameters)  routed design  +2.000
mdm_tx_clk ODDRX2F to IOLDO                            database       -0.977
mdm_tx_clk IOLOGIC to pin buffer                       route          -0.100
mdm_tx_clk LVDS output buffer                          database       -0.959
mdm_tx_clk clock network, PLL to IOLOGIC               route          -0.250
mdm_tx_lane[0] ODDRX2F to IOLDO                        database       +0.977
mdm_tx_lane[0] IOLOGIC to pin buffer                   route          +0.100
mdm_tx_lane[0] LVDS output buffer                      database       +0.959
mdm_tx_lane[0] clock network, PLL to IOLOGIC           route          +0.250
skew of the two edge clocks                            assumed        -0.150
PLL jitter and phase error                             assumed        -0.150
board skew                                             assumed        -0.100
modem hold                                             assumed        -0.400
margin                                                                +1.200
=====================================================  =============  ======

SPI
---

SCK, CS_n and MOSI pass three-flop synchronizers in ``core_clk`` (13.333 ns). A rising SCK edge is taken by the first ``core_clk`` edge after it reaches its first flip-flop, at most one period plus setup later, and MOSI is taken by its own synchronizer at the same edge. The master changes MOSI on the falling SCK edge, half a period (50 ns) before and after the rising edge. MOSI therefore needs its half period, less the master's output time, to cover setup and hold of the two synchronizers, their skew and, on the hold side, the one-period uncertainty of the taking edge.

SPI, MOSI at the synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================================================  =============  =======
Term                                                                        Source         ns
==========================================================================  =============  =======
**Setup, slow corner, host_mosi**
MOSI valid before SCK rises, half period less master output and board skew  assumed        +39.800
SCK pin to first synchronizer                                               route          +1.880
MOSI pin to first synchronizer                                              route          -2.149
synchronizer setup and hold                                                 route          -0.231
skew of core_clk between the synchronizers                                  assumed        -0.300
margin                                                                                     +39.000
**Hold, fast corner, host_mosi**
MOSI held after SCK rises, half period less board skew                      assumed        +49.800
core_clk period, sampling uncertainty                                       routed design  -13.333
MOSI pin to first synchronizer                                              route          +1.246
SCK pin to first synchronizer                                               route          -1.093
synchronizer setup and hold                                                 route          -0.231
skew of core_clk between the synchronizers                                  assumed        -0.195
margin                                                                                     +36.193
==========================================================================  =============  =======

MISO leaves its flip-flop three ``core_clk`` edges after the taking edge. The master samples it at its next rising edge, one SCK period (100 ns) after the edge that launched it, and the next change comes at least three edges after the master's sampling edge.

SPI, MISO at the master
~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =============  ========
Term                                           Source         ns
=============================================  =============  ========
**Setup, slow corner, host_miso**
SCK period                                     specification  +100.000
board round trip                               assumed        -1.000
SCK input buffer                               database       -0.970
SCK pin to first synchronizer                  route          -1.880
first core_clk edge after SCK, and 3 more      routed design  -53.333
synchronizer setup                             route          -0.000
MISO flip-flop CLK to Q                        route          -0.395
MISO flip-flop to pin buffer                   route          -2.227
MISO LVCMOS33 output buffer                    database       -2.193
SPI master setup                               assumed        -10.000
margin                                                        +28.002
**Hold, fast corner, host_miso**
3 core_clk edges after the one that takes SCK  routed design  +40.000
SCK input buffer                               database       +0.599
SCK pin to first synchronizer                  route          +1.093
synchronizer hold, earliest taking edge        route          -0.231
MISO flip-flop CLK to Q                        route          +0.214
MISO flip-flop to pin buffer                   route          +1.249
MISO LVCMOS33 output buffer                    database       +1.182
SPI master hold                                assumed        -5.000
margin                                                        +39.106
=============================================  =============  ========

MISO is driven whenever CS_n is low and carries only 0 during the 16-bit command and the turnaround byte, so its enable path from the CS_n pin has 24 SCK periods and is not budgeted.

Line ports
----------

RCLK and RDATA are taken as SPI's SCK and MOSI are, against the interface note's requirement that RDATA be stable 30 ns either side of the RCLK rising edge. Both pins are LVCMOS33, so their input buffers cancel and are left out.

Line ports, RDATA at the synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================================  =============  =======
Term                                                       Source         ns
=========================================================  =============  =======
**Setup, slow corner, line_rdata[5]**
RDATA stable before RCLK rises, required of the line chip  interface      +30.000
RCLK pin to first synchronizer                             route          +1.026
RDATA pin to first synchronizer                            route          -2.679
synchronizer setup and hold                                route          -0.231
skew of core_clk between the synchronizers                 assumed        -0.300
margin                                                                    +27.816
**Hold, slow corner, line_rdata[0]**
RDATA stable after RCLK rises, required of the line chip   interface      +30.000
core_clk period, sampling uncertainty                      routed design  -13.333
RDATA pin to first synchronizer                            route          +2.677
RCLK pin to first synchronizer                             route          -3.866
synchronizer setup and hold                                route          -0.231
skew of core_clk between the synchronizers                 assumed        -0.300
margin                                                                    +14.947
=========================================================  =============  =======

TCLK is the top bit of the circuit's NCO, and TDATA changes in the ``core_clk`` cycle in which TCLK falls. TCLK rises half a line bit later, less up to one ``core_clk`` cycle of NCO rounding, which is 230.8 ns at E1 (the shorter bit). Both leave fabric flip-flops through LVCMOS33 buffers, and the buffers cancel.

Line ports, TDATA at the line chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================  =============  ========
Term                                         Source         ns
===========================================  =============  ========
**Setup, slow corner, line_tdata[10]**
half an E1 bit less one core_clk cycle       specification  +230.807
TCLK flip-flop CLK to Q                      route          +0.395
TCLK flip-flop to pin buffer                 route          +3.084
TDATA flip-flop CLK to Q                     route          -0.395
TDATA flip-flop to pin buffer                route          -5.070
skew of core_clk between the two flip-flops  assumed        -0.300
line chip setup                              assumed        -20.000
margin                                                      +208.521
**Hold, slow corner, line_tdata[5]**
half an E1 bit less one core_clk cycle       specification  +230.807
TCLK flip-flop CLK to Q                      route          -0.395
TCLK flip-flop to pin buffer                 route          -4.572
TDATA flip-flop CLK to Q                     route          +0.395
TDATA flip-flop to pin buffer                route          +1.730
skew of core_clk between the two flip-flops  assumed        -0.300
line chip hold                               assumed        -20.000
margin                                                      +207.665
===========================================  =============  ========

MDIO
----

MDC is ``core_clk`` / 32, and MDIO changes one cycle after MDC falls, 16 cycles (213.3 ns) before and after each rising edge. On a read, ``mdio_master`` takes the synchronizer's output in the cycle that raises MDC, so the pin was sampled three cycles before MDC rises. The PHY may change MDIO up to 300 ns after MDC rises at its pin.

MDIO, MDIO at the PHY
~~~~~~~~~~~~~~~~~~~~~

===========================================  =============  ========
Term                                         Source         ns
===========================================  =============  ========
**Setup, slow corner, eth_mdio**
half an MDC period                           routed design  +213.333
MDC flip-flop CLK to Q                       route          +0.395
MDC flip-flop to pin buffer                  route          +2.881
MDIO flip-flop CLK to Q                      route          -0.395
MDIO flip-flop to pin buffer                 route          -3.332
skew of core_clk between the two flip-flops  assumed        -0.300
board skew                                   assumed        -0.500
PHY setup                                    assumed        -10.000
margin                                                      +202.082
**Hold, fast corner, eth_mdio**
half an MDC period                           routed design  +213.333
MDC flip-flop CLK to Q                       route          -0.214
MDC flip-flop to pin buffer                  route          -1.642
MDIO flip-flop CLK to Q                      route          +0.214
MDIO flip-flop to pin buffer                 route          +1.883
skew of core_clk between the two flip-flops  assumed        -0.195
board skew                                   assumed        -0.500
PHY hold                                     assumed        -10.000
margin                                                      +202.879
===========================================  =============  ========

MDIO, read data at the synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================  =============  ========
Term                                         Source         ns
===========================================  =============  ========
**Setup, slow corner, eth_mdio**
MDC period less the synchronizer stages      routed design  +386.667
MDC flip-flop CLK to Q                       route          -0.395
MDC flip-flop to pin buffer                  route          -2.881
MDC LVCMOS25 output buffer                   database       -1.766
board round trip                             assumed        -1.000
PHY MDIO output after MDC rises              specification  -300.000
MDIO LVCMOS25 input buffer                   database       -0.876
MDIO pin to first synchronizer               route          -3.249
synchronizer setup                           route          -0.000
skew of core_clk between the two flip-flops  assumed        -0.300
margin                                                      +76.200
**Hold, fast corner, eth_mdio**
synchronizer stages before MDC rises         routed design  +40.000
MDC flip-flop CLK to Q                       route          +0.214
MDC flip-flop to pin buffer                  route          +1.642
MDC LVCMOS25 output buffer                   database       +1.128
PHY MDIO output after MDC rises, earliest    assumed        +0.000
MDIO LVCMOS25 input buffer                   database       +0.537
MDIO pin to first synchronizer               route          +1.898
synchronizer hold                            route          -0.231
skew of core_clk between the two flip-flops  assumed        -0.195
margin                                                      +44.993
===========================================  =============  ========

Grade 7
-------

No grade 7 routing has written an SDF yet. With ``--grade 7`` the script takes the grade 7 database and the grade 8 routes of the same seed, and scales the assumed on-chip figures by 1.089. Every margin stays positive:

=================================================  ===========  ===========
Check                                              Grade 8      Grade 7
=================================================  ===========  ===========
SDRAM, command and write data at the SDRAM, setup  +2.839 ns    +2.799 ns
SDRAM, command and write data at the SDRAM, hold   +3.717 ns    +3.659 ns
SDRAM, read data at the input register, setup      +3.369 ns    +2.834 ns
SDRAM, read data at the input register, hold       +0.064 ns    +0.176 ns
RGMII, receive, setup                              +1.006 ns    +0.971 ns
RGMII, receive, hold                               +0.578 ns    +0.540 ns
RGMII, transmit, setup                             +0.250 ns    +0.237 ns
RGMII, transmit, hold                              +0.250 ns    +0.237 ns
Modem link, receive, setup                         +1.327 ns    +1.254 ns
Modem link, receive, hold                          +0.977 ns    +1.009 ns
Modem link, transmit, setup                        +1.200 ns    +1.187 ns
Modem link, transmit, hold                         +1.200 ns    +1.187 ns
SPI, MOSI at the synchronizer, setup               +39.000 ns   +38.973 ns
SPI, MOSI at the synchronizer, hold                +36.193 ns   +36.176 ns
SPI, MISO at the master, setup                     +28.002 ns   +27.677 ns
SPI, MISO at the master, hold                      +39.106 ns   +39.183 ns
Line ports, RDATA at the synchronizer, setup       +27.816 ns   +27.789 ns
Line ports, RDATA at the synchronizer, hold        +14.947 ns   +14.920 ns
Line ports, TDATA at the line chip, setup          +208.521 ns  +208.494 ns
Line ports, TDATA at the line chip, hold           +207.665 ns  +207.638 ns
MDIO, MDIO at the PHY, setup                       +202.082 ns  +202.056 ns
MDIO, MDIO at the PHY, hold                        +202.879 ns  +202.862 ns
MDIO, read data at the synchronizer, setup         +76.200 ns   +76.031 ns
MDIO, read data at the synchronizer, hold          +44.993 ns   +45.064 ns
=================================================  ===========  ===========

The SDRAM read hold grows at grade 7, because slower on-chip paths hold the read data longer, and the read setup shrinks by 0.5 ns.

Running the check
-----------------

``flow/pnr.sh`` writes the routed netlist and the SDF of every seed beside its report (``routed-$seed.json`` and ``top-$seed.sdf`` in ``build/pnr/grade$grade``). The check runs on the committed seed, the first of the flow's seeds:

.. code-block:: sh

   python3 flow/io_budget.py build/pnr/grade$grade $first --grade $grade

It takes 15 to 20 s on the whole design. It prints the assumed figures, every check with its terms and a summary, and it exits 1 on a negative margin, a missing file, an SDF line it cannot parse, a pin or cell it cannot find or a structure that differs from the one above. ``--tables`` adds the tables of this note. ``--database`` points at another copy of the Trellis timing database.

Limits
------

- Every margin rests on the assumed figures above, and the clock insertion and the tap delay carry the RGMII and modem receive margins. The ECP5 data sheet's I/O timing, the board and the part data sheets must replace them before a release.
- The fast corner is a single factor on the slow corner. On-chip variation between two paths of one check is covered only by the assumed skews.
- nextpnr gives the clock networks zero delay, so a clock routed off its dedicated network would still be taken at the assumed insertion. The script checks which PLL output or pin drives each I/O register, but not the kind of network that carries it.
- The top-level benches have no clock insertion, so they cannot tell a DELAYG setting that the budget needs from one that only the simulation accepts.
- The grade 7 budget uses grade 8 routes.
- The SPI enable path, the interrupt and reset pins, the PHY reset pins and the reference clock input have no budget. They are static or sampled far slower than their paths.
