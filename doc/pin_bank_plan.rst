Pin and bank plan
=================

Downpour runs on an LFE5U-85F in the CABGA381 package and uses 177 of its 205 user I/O. The board fixes the sides and voltages: the line interface chips and the SDRAM are 3.3 V parts on the top and right, and the two RGMII PHYs and the modem link are 2.5 V parts on the left. Bank 8 at the bottom is shared with the configuration flash and carries the host SPI, the interrupt and the board reset. One 25 MHz oscillator feeds both PLLs through two pins, one for each PLL.

``constraints/downpour.lpf`` is the source of every pin, I/O standard, bank voltage and drive setting. ``flow/pincheck.py`` checks it against the Trellis database (``iodb.json``) before every synthesis. The tables below are generated from the LPF, the top level's port list and ``iodb.json`` by ``flow/pin_table.py``, so they must not be edited by hand. After a change to the LPF we run

::

    python3 flow/pin_table.py

and ``tests/pincheck/run.py`` fails while the document's tables differ from what the generator writes.

Banks
-----

====  ============================================================
Bank  Interfaces
====  ============================================================
0     line ports 0 to 5
1     line ports 6 and 7, SDRAM address, command, clock and DQM
2     SDRAM data
3     line ports 8 to 15
6     ``ref_clk``, modem transmit pairs, PHY 0, MDC and MDIO
7     ``ref_clk_a``, modem receive pairs, PHY 1
8     host SPI, interrupt, board reset
====  ============================================================

Every bank needs exactly one VCCIO, given with the bank's use in the generated tables. The LVDS outputs of bank 6 need 2.5 V. The LVDS inputs of bank 7 are terminated on chip (100 ohm across each pair), so the receive pairs need no resistor on the board.

The line ports take four pins each in the order RCLK, RDATA, TCLK, TDATA. The SDRAM takes the right end of bank 1 and all of bank 2, so that its pins sit in the upper-right corner next to the SDRAM controller. Its clock leaves on B18 from a DDR output cell, and all its other pins pass I/O registers on ``mem_clk``. Each LVDS pair is given by its true pin, and the complement (the next pin of the same pair) is taken with it and must be routed as a pair on the board. The transmit pairs sit on true LVDS A/B pairs of bank 6.

Reference clock
---------------

The 25 MHz oscillator drives two pins of the left side at 2.5 V LVCMOS:

===  ====  =============  =============  ==================================================
Pin  Bank  Function       Port           Reaches
===  ====  =============  =============  ==================================================
G2   6     PCLKT6_1       ``ref_clk``    PLL B reference mux (lower left, ``EHXPLL_LL``)
A4   7     ULC_GPLL0T_IN  ``ref_clk_a``  PLL A reference mux (upper left, ``EHXPLL_UL``)
===  ====  =============  =============  ==================================================

We use two pins because no single pin can reach both PLLs on dedicated wires. In the nextpnr chip database every PLL site takes its reference from a mux (``PLLREFCS``) whose inputs are a few pads of its own corner and one fabric input, and no pad feeds two sites. A reference that enters through any other path crosses general routing (the earlier PLL A path from G2 took 33 routing wires and 6.7 ns across the die) or the primary clock network, and nextpnr 0.11 skipped such a net to a PLL input without an error when we tried it.

PLL B makes the modem transmit clocks, which only a PLL of the left side can put on the bank 6 edge clocks. It stays in the lower-left corner on G2, so the modem transmit clocking does not change. PLL A makes ``core_clk``, ``mem_clk`` and the shifted SDRAM clock. It was in the upper-right corner, which only pins of the 3.3 V banks 1 and 2 reach. We moved it to the upper-left corner, whose dedicated input A4 is a free pin of the 2.5 V bank 7 on the same side as the oscillator, so both reference pins run at the same voltage. The two pins need not be matched in length, because every clock of PLL A is asynchronous to every clock of PLL B. Each pin should still be driven point to point, for example from a 1:2 LVCMOS clock buffer at 2.5 V.

The move leaves the SDRAM clock path unchanged after the first stage. The outputs of either upper PLL enter the primary network through the DCCs of the top side, and ``mem_clk`` and ``sdram_clk_shifted`` reach the SDRAM I/O cells from there on the same spines as before. Only the dedicated line from the PLL to the top DCCs now starts at the left corner. nextpnr gives every global hop the same delay, so it reports no change, and the real difference in insertion delay is not known. Both SDRAM clocks take the same kind of path from the same PLL, so the phase between them, which the SDRAM budget sets, is not expected to move. The whole design, routed with PLL A at the upper-left site, met every clock and took these paths (note Pins, clocks and resets).

Configuration and reserved pins
-------------------------------

The configuration pins outside the 205 user I/O (JTAG, CCLK, PROGRAMN, INITN, DONE and the CFG pins) are dedicated and are wired for the configuration scheme. The package has no user I/O in banks 4 and 5, and the LFE5U has no SerDes, so no SerDes pin is used or reserved. The quad SPI flash uses CCLK and, in bank 8, CSSPIN and D0 to D3. D4 and D5 stay free for a second flash. The interrupt sits on DOUT/CSON (R3), which the device drives high during configuration, so the host sees no interrupt before the image runs.

Pin tables
----------

A blank drive or slew belongs to an input or an LVDS pair. "default" means that the LPF leaves the setting to nextpnr, which then writes none, so the device's own default applies. That default is not restated here. The RGMII outputs, the PHY resets, MDC and MDIO rely on it for their drive.

.. BEGIN TABLES generated by flow/pin_table.py from constraints/downpour.lpf and the Trellis iodb.json

Reference clock
~~~~~~~~~~~~~~~

=============  ===  ====  ========  =====  =====  ====  ====  =========  =====================
Port           Pin  Bank  Standard  VCCIO  Drive  Slew  Pull  Direction  Notes
=============  ===  ====  ========  =====  =====  ====  ====  =========  =====================
``ref_clk``    G2   6     LVCMOS25  2.5 V               none  input      PCLKT6_1, 25 MHz
``ref_clk_a``  A4   7     LVCMOS25  2.5 V               none  input      ULC_GPLL0T_IN, 25 MHz
=============  ===  ====  ========  =====  =====  ====  ====  =========  =====================

Host and board reset
~~~~~~~~~~~~~~~~~~~~

=================  ===  ====  ========  =====  =====  ====  ====  =========  =========
Port               Pin  Bank  Standard  VCCIO  Drive  Slew  Pull  Direction  Notes
=================  ===  ====  ========  =====  =====  ====  ====  =========  =========
``board_reset_n``  T3   8     LVCMOS33  3.3 V               up    input      WRITEN
``host_sck``       R1   8     LVCMOS33  3.3 V               down  input      D7/IO7
``host_mosi``      T1   8     LVCMOS33  3.3 V               down  input      D6/IO6
``host_cs_n``      T2   8     LVCMOS33  3.3 V               up    input      SN/CSN
``host_miso``      U2   8     LVCMOS33  3.3 V  8 mA   slow  none  output     CS1N
``host_irq_n``     R3   8     LVCMOS33  3.3 V  8 mA   slow  none  output     DOUT/CSON
=================  ===  ====  ========  =====  =====  ====  ====  =========  =========

Line ports 0 to 5
~~~~~~~~~~~~~~~~~

=================  ===  ====  ========  =====  =====  ====  ====  =========  ==========
Port               Pin  Bank  Standard  VCCIO  Drive  Slew  Pull  Direction  Notes
=================  ===  ====  ========  =====  =====  ====  ====  =========  ==========
``line_rclk[0]``   E6   0     LVCMOS33  3.3 V               down  input
``line_rdata[0]``  D6   0     LVCMOS33  3.3 V               down  input
``line_tclk[0]``   E7   0     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[0]``  D7   0     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[1]``   C6   0     LVCMOS33  3.3 V               down  input
``line_rdata[1]``  C7   0     LVCMOS33  3.3 V               down  input
``line_tclk[1]``   E8   0     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[1]``  D8   0     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[2]``   C8   0     LVCMOS33  3.3 V               down  input
``line_rdata[2]``  B8   0     LVCMOS33  3.3 V               down  input
``line_tclk[2]``   A7   0     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[2]``  A8   0     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[3]``   D9   0     LVCMOS33  3.3 V               down  input
``line_rdata[3]``  E9   0     LVCMOS33  3.3 V               down  input
``line_tclk[3]``   D10  0     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[3]``  E10  0     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[4]``   B9   0     LVCMOS33  3.3 V               down  input
``line_rdata[4]``  C10  0     LVCMOS33  3.3 V               down  input
``line_tclk[4]``   A9   0     LVCMOS33  3.3 V  8 mA   slow  none  output     GR_PCLK0_1
``line_tdata[4]``  B10  0     LVCMOS33  3.3 V  8 mA   slow  none  output     GR_PCLK0_0
``line_rclk[5]``   A10  0     LVCMOS33  3.3 V               down  input      PCLKT0_1
``line_rdata[5]``  A11  0     LVCMOS33  3.3 V               down  input      PCLKC0_1
``line_tclk[5]``   B11  0     LVCMOS33  3.3 V  8 mA   slow  none  output     PCLKT0_0
``line_tdata[5]``  C11  0     LVCMOS33  3.3 V  8 mA   slow  none  output     PCLKC0_0
=================  ===  ====  ========  =====  =====  ====  ====  =========  ==========

Line ports 6 and 7
~~~~~~~~~~~~~~~~~~

=================  ===  ====  ========  =====  =====  ====  ====  =========  ==========
Port               Pin  Bank  Standard  VCCIO  Drive  Slew  Pull  Direction  Notes
=================  ===  ====  ========  =====  =====  ====  ====  =========  ==========
``line_rclk[6]``   D11  1     LVCMOS33  3.3 V               down  input      PCLKT1_1
``line_rdata[6]``  E11  1     LVCMOS33  3.3 V               down  input      PCLKC1_1
``line_tclk[6]``   B12  1     LVCMOS33  3.3 V  8 mA   slow  none  output     PCLKT1_0
``line_tdata[6]``  C12  1     LVCMOS33  3.3 V  8 mA   slow  none  output     PCLKC1_0
``line_rclk[7]``   D12  1     LVCMOS33  3.3 V               down  input      GR_PCLK1_0
``line_rdata[7]``  E12  1     LVCMOS33  3.3 V               down  input      GR_PCLK1_1
``line_tclk[7]``   A12  1     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[7]``  A13  1     LVCMOS33  3.3 V  8 mA   slow  none  output
=================  ===  ====  ========  =====  =====  ====  ====  =========  ==========

Line ports 8 to 15
~~~~~~~~~~~~~~~~~~

==================  ===  ====  ========  =====  =====  ====  ====  =========  =============
Port                Pin  Bank  Standard  VCCIO  Drive  Slew  Pull  Direction  Notes
==================  ===  ====  ========  =====  =====  ====  ====  =========  =============
``line_rclk[8]``    L20  3     LVCMOS33  3.3 V               down  input      PCLKT3_1
``line_rdata[8]``   M20  3     LVCMOS33  3.3 V               down  input      PCLKC3_1
``line_tclk[8]``    L19  3     LVCMOS33  3.3 V  8 mA   slow  none  output     PCLKT3_0
``line_tdata[8]``   M19  3     LVCMOS33  3.3 V  8 mA   slow  none  output     PCLKC3_0
``line_rclk[9]``    L16  3     LVCMOS33  3.3 V               down  input      GR_PCLK3_0
``line_rdata[9]``   L17  3     LVCMOS33  3.3 V               down  input
``line_tclk[9]``    L18  3     LVCMOS33  3.3 V  8 mA   slow  none  output     GR_PCLK3_1
``line_tdata[9]``   M18  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[10]``   N16  3     LVCMOS33  3.3 V               down  input
``line_rdata[10]``  M17  3     LVCMOS33  3.3 V               down  input
``line_tclk[10]``   N18  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[10]``  P17  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[11]``   N17  3     LVCMOS33  3.3 V               down  input
``line_rdata[11]``  P16  3     LVCMOS33  3.3 V               down  input      VREF1_3
``line_tclk[11]``   R16  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[11]``  R17  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[12]``   N19  3     LVCMOS33  3.3 V               down  input
``line_rdata[12]``  N20  3     LVCMOS33  3.3 V               down  input
``line_tclk[12]``   P19  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[12]``  P18  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[13]``   P20  3     LVCMOS33  3.3 V               down  input
``line_rdata[13]``  R20  3     LVCMOS33  3.3 V               down  input
``line_tclk[13]``   T20  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[13]``  U20  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[14]``   T19  3     LVCMOS33  3.3 V               down  input
``line_rdata[14]``  R18  3     LVCMOS33  3.3 V               down  input
``line_tclk[14]``   U19  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_tdata[14]``  T18  3     LVCMOS33  3.3 V  8 mA   slow  none  output
``line_rclk[15]``   U18  3     LVCMOS33  3.3 V               down  input
``line_rdata[15]``  U17  3     LVCMOS33  3.3 V               down  input
``line_tclk[15]``   U16  3     LVCMOS33  3.3 V  8 mA   slow  none  output     LRC_GPLL0T_IN
``line_tdata[15]``  T17  3     LVCMOS33  3.3 V  8 mA   slow  none  output     LRC_GPLL0C_IN
==================  ===  ====  ========  =====  =====  ====  ====  =========  =============

SDRAM
~~~~~

================  ===  ====  ========  =====  =====  ====  ====  =========  =============
Port              Pin  Bank  Standard  VCCIO  Drive  Slew  Pull  Direction  Notes
================  ===  ====  ========  =====  =====  ====  ====  =========  =============
``sdram_a[0]``    B13  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[1]``    C13  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[2]``    D13  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[3]``    E13  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[4]``    A14  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[5]``    C14  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[6]``    D14  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[7]``    E14  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[8]``    A15  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[9]``    B15  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[10]``   C15  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[11]``   D15  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_a[12]``   E15  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_ba[0]``   A16  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_ba[1]``   B16  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_cs_n``    C16  1     LVCMOS33  3.3 V  8 mA   fast  up    output
``sdram_ras_n``   D16  1     LVCMOS33  3.3 V  8 mA   fast  up    output
``sdram_cas_n``   B17  1     LVCMOS33  3.3 V  8 mA   fast  up    output
``sdram_we_n``    C17  1     LVCMOS33  3.3 V  8 mA   fast  up    output
``sdram_cke``     A17  1     LVCMOS33  3.3 V  8 mA   fast  down  output
``sdram_clk``     B18  1     LVCMOS33  3.3 V  8 mA   fast  none  output
``sdram_dqm[0]``  A18  1     LVCMOS33  3.3 V  8 mA   fast  up    output
``sdram_dqm[1]``  B19  1     LVCMOS33  3.3 V  8 mA   fast  up    output
``sdram_dqm[2]``  A19  1     LVCMOS33  3.3 V  8 mA   fast  up    output     URC_GPLL1T_IN
``sdram_dqm[3]``  B20  1     LVCMOS33  3.3 V  8 mA   fast  up    output     URC_GPLL1C_IN
``sdram_dq[0]``   C18  2     LVCMOS33  3.3 V  8 mA   fast  none  inout      URC_GPLL0T_IN
``sdram_dq[1]``   D17  2     LVCMOS33  3.3 V  8 mA   fast  none  inout      URC_GPLL0C_IN
``sdram_dq[2]``   E16  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[3]``   F16  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[4]``   D18  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[5]``   E17  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[6]``   E18  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[7]``   F18  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[8]``   F17  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[9]``   G18  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[10]``  G16  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[11]``  H16  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[12]``  H18  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[13]``  H17  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[14]``  J17  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[15]``  J16  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[16]``  K16  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[17]``  K17  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[18]``  C20  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[19]``  D19  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[20]``  D20  2     LVCMOS33  3.3 V  8 mA   fast  none  inout      VREF1_2
``sdram_dq[21]``  E19  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[22]``  E20  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[23]``  F19  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[24]``  F20  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[25]``  G20  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[26]``  G19  2     LVCMOS33  3.3 V  8 mA   fast  none  inout      GR_PCLK2_1
``sdram_dq[27]``  H20  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[28]``  J18  2     LVCMOS33  3.3 V  8 mA   fast  none  inout      GR_PCLK2_0
``sdram_dq[29]``  K18  2     LVCMOS33  3.3 V  8 mA   fast  none  inout
``sdram_dq[30]``  J19  2     LVCMOS33  3.3 V  8 mA   fast  none  inout      PCLKT2_1
``sdram_dq[31]``  K19  2     LVCMOS33  3.3 V  8 mA   fast  none  inout      PCLKC2_1
================  ===  ====  ========  =====  =====  ====  ====  =========  =============

Modem transmit
~~~~~~~~~~~~~~

==================  ======  ====  ========  =====  =====  ====  ====  =========  =====
Port                Pin     Bank  Standard  VCCIO  Drive  Slew  Pull  Direction  Notes
==================  ======  ====  ========  =====  =====  ====  ====  =========  =====
``mdm_tx_lane[0]``  K4, K5  6     LVDS      2.5 V               none  output
``mdm_tx_lane[1]``  M4, N5  6     LVDS      2.5 V               none  output
``mdm_tx_clk``      N3, M3  6     LVDS      2.5 V               none  output
``mdm_tx_lane[2]``  N2, M1  6     LVDS      2.5 V               none  output
``mdm_tx_lane[3]``  P1, P2  6     LVDS      2.5 V               none  output
==================  ======  ====  ========  =====  =====  ====  ====  =========  =====

Modem receive
~~~~~~~~~~~~~

==================  ======  ====  ========  =====  =====  ====  ====  =========  ===================================
Port                Pin     Bank  Standard  VCCIO  Drive  Slew  Pull  Direction  Notes
==================  ======  ====  ========  =====  =====  ====  ====  =========  ===================================
``mdm_rx_clk``      F2, E2  7     LVDS      2.5 V               none  input      PCLKT7_0, DIFFRESISTOR 100, 125 MHz
``mdm_rx_lane[0]``  H4, G5  7     LVDS      2.5 V               none  input      GR_PCLK7_1, DIFFRESISTOR 100
``mdm_rx_lane[1]``  H5, H3  7     LVDS      2.5 V               none  input      GR_PCLK7_0, DIFFRESISTOR 100
``mdm_rx_lane[2]``  C1, D1  7     LVDS      2.5 V               none  input      DIFFRESISTOR 100
``mdm_rx_lane[3]``  D2, E1  7     LVDS      2.5 V               none  input      DIFFRESISTOR 100
==================  ======  ====  ========  =====  =====  ====  ====  =========  ===================================

RGMII PHY 0
~~~~~~~~~~~

================  ===  ====  ========  =====  =======  ====  ====  =========  =================
Port              Pin  Bank  Standard  VCCIO  Drive    Slew  Pull  Direction  Notes
================  ===  ====  ========  =====  =======  ====  ====  =========  =================
``eth0_rxc``      H2   6     LVCMOS25  2.5 V                 none  input      PCLKT6_0, 125 MHz
``eth0_rx_ctl``   G1   6     LVCMOS25  2.5 V                 down  input      PCLKC6_0
``eth0_rxd[0]``   F1   6     LVCMOS25  2.5 V                 down  input      PCLKC6_1
``eth0_rxd[1]``   J4   6     LVCMOS25  2.5 V                 down  input      GR_PCLK6_0
``eth0_rxd[2]``   J5   6     LVCMOS25  2.5 V                 down  input
``eth0_rxd[3]``   J3   6     LVCMOS25  2.5 V                 down  input      GR_PCLK6_1
``eth0_txc``      K3   6     LVCMOS25  2.5 V  default  fast  none  output
``eth0_tx_ctl``   K2   6     LVCMOS25  2.5 V  default  fast  none  output
``eth0_txd[0]``   J1   6     LVCMOS25  2.5 V  default  fast  none  output
``eth0_txd[1]``   H1   6     LVCMOS25  2.5 V  default  fast  none  output
``eth0_txd[2]``   K1   6     LVCMOS25  2.5 V  default  fast  none  output
``eth0_txd[3]``   L4   6     LVCMOS25  2.5 V  default  fast  none  output
``eth0_reset_n``  L5   6     LVCMOS25  2.5 V  default  slow  down  output
================  ===  ====  ========  =====  =======  ====  ====  =========  =================

PHY management
~~~~~~~~~~~~~~

============  ===  ====  ========  =====  =======  ====  ====  =========  =====
Port          Pin  Bank  Standard  VCCIO  Drive    Slew  Pull  Direction  Notes
============  ===  ====  ========  =====  =======  ====  ====  =========  =====
``eth_mdc``   M5   6     LVCMOS25  2.5 V  default  slow  none  output
``eth_mdio``  N4   6     LVCMOS25  2.5 V  default  slow  up    inout
============  ===  ====  ========  =====  =======  ====  ====  =========  =====

RGMII PHY 1
~~~~~~~~~~~

================  ===  ====  ========  =====  =======  ====  ====  =========  =================
Port              Pin  Bank  Standard  VCCIO  Drive    Slew  Pull  Direction  Notes
================  ===  ====  ========  =====  =======  ====  ====  =========  =================
``eth1_rxc``      G3   7     LVCMOS25  2.5 V                 none  input      PCLKT7_1, 125 MHz
``eth1_rx_ctl``   F3   7     LVCMOS25  2.5 V                 down  input      PCLKC7_1
``eth1_rxd[0]``   A2   7     LVCMOS25  2.5 V                 down  input
``eth1_rxd[1]``   B1   7     LVCMOS25  2.5 V                 down  input
``eth1_rxd[2]``   B2   7     LVCMOS25  2.5 V                 down  input      VREF1_7
``eth1_rxd[3]``   C2   7     LVCMOS25  2.5 V                 down  input
``eth1_txc``      F4   7     LVCMOS25  2.5 V  default  fast  none  output
``eth1_tx_ctl``   E3   7     LVCMOS25  2.5 V  default  fast  none  output
``eth1_txd[0]``   E5   7     LVCMOS25  2.5 V  default  fast  none  output
``eth1_txd[1]``   F5   7     LVCMOS25  2.5 V  default  fast  none  output
``eth1_txd[2]``   E4   7     LVCMOS25  2.5 V  default  fast  none  output
``eth1_txd[3]``   D5   7     LVCMOS25  2.5 V  default  fast  none  output
``eth1_reset_n``  C3   7     LVCMOS25  2.5 V  default  slow  down  output
================  ===  ====  ========  =====  =======  ====  ====  =========  =================

Bank voltages and use
~~~~~~~~~~~~~~~~~~~~~

====  ======  =====  ====  ====  ====
Bank  Side    VCCIO  Used  Pins  Free
====  ======  =====  ====  ====  ====
0     top     3.3 V  24    27    3
1     top     3.3 V  33    33    0
2     right   3.3 V  32    34    2
3     right   3.3 V  32    33    1
6     left    2.5 V  26    33    7
7     left    2.5 V  24    32    8
8     bottom  3.3 V  6     13    7
all                  177   205   28
====  ======  =====  ====  ====  ====

Clock input pins
~~~~~~~~~~~~~~~~

===  ====  =============  =================  =================  =============
Pin  Bank  Function       Use                PLL reference mux  Edge clocks
===  ====  =============  =================  =================  =============
A10  0     PCLKT0_1       ``line_rclk[5]``   EHXPLL_UL          none
A6   0     ULC_GPLL1T_IN  free               EHXPLL_UL          none
B11  0     PCLKT0_0       ``line_tclk[5]``   EHXPLL_UL          none
A19  1     URC_GPLL1T_IN  ``sdram_dqm[2]``   EHXPLL_UR          none
B12  1     PCLKT1_0       ``line_tclk[6]``   EHXPLL_UR          none
D11  1     PCLKT1_1       ``line_rclk[6]``   EHXPLL_UR          none
C18  2     URC_GPLL0T_IN  ``sdram_dq[0]``    EHXPLL_UR          none
J19  2     PCLKT2_1       ``sdram_dq[30]``   EHXPLL_UR          banks 2 and 3
J20  2     PCLKT2_0       free               EHXPLL_UR          banks 2 and 3
L19  3     PCLKT3_0       ``line_tclk[8]``   EHXPLL_LR          banks 2 and 3
L20  3     PCLKT3_1       ``line_rclk[8]``   EHXPLL_LR          banks 2 and 3
U16  3     LRC_GPLL0T_IN  ``line_tclk[15]``  EHXPLL_LR          none
G2   6     PCLKT6_1       ``ref_clk``        EHXPLL_LL          banks 6 and 7
H2   6     PCLKT6_0       ``eth0_rxc``       EHXPLL_LL          banks 6 and 7
P3   6     LLC_GPLL0T_IN  free               EHXPLL_LL          none
A4   7     ULC_GPLL0T_IN  ``ref_clk_a``      EHXPLL_UL          none
F2   7     PCLKT7_0       ``mdm_rx_clk``     EHXPLL_UL          banks 6 and 7
G3   7     PCLKT7_1       ``eth1_rxc``       EHXPLL_UL          banks 6 and 7
===  ====  =============  =================  =================  =============

Free and reserved pins
~~~~~~~~~~~~~~~~~~~~~~

===  ====  ========================  ====================================
Pin  Bank  Function                  Status
===  ====  ========================  ====================================
A6   0     ULC_GPLL1T_IN             free
B6   0     ULC_GPLL1C_IN             free
C9   0                               free
J20  2     PCLKT2_0                  free
K20  2     PCLKC2_0                  free
T16  3                               free
L1   6                               free
L2   6                               free
L3   6                               free
N1   6                               free
P3   6     LLC_GPLL0T_IN             free
P4   6     LLC_GPLL0C_IN             free
P5   6                               free
A3   7                               free
A5   7     ULC_GPLL0C_IN             free
B3   7                               free
B4   7                               free
B5   7                               free
C4   7                               free
C5   7                               free
D3   7                               free
R2   8     HOLDN/DI/BUSY/CSSPIN/CEN  reserved for the configuration flash
U1   8     D5/MISO2/IO5              reserved for a second flash
V1   8     D4/MOSI2/IO4              reserved for a second flash
V2   8     D1/MISO/IO1               reserved for the configuration flash
W1   8     D3/IO3                    reserved for the configuration flash
W2   8     D0/MOSI/IO0               reserved for the configuration flash
Y2   8     D2/IO2                    reserved for the configuration flash
===  ====  ========================  ====================================

.. END TABLES

Checks
------

``flow/pincheck.py`` checks every rule of this plan and reports each fault on its own line:

- every port has a pin in the package and an I/O standard, and no pin is used twice;
- every port sits in the banks and on the side of its interface;
- every bank has one VCCIO, the one given here;
- each reference port sits on a pin that reaches its PLL's reference mux on dedicated wires;
- every other clock input (``eth0_rxc``, ``eth1_rxc``, ``mdm_rx_clk``) sits on a PCLKT pin;
- LVDS transmit pairs sit on true A/B pairs, and no complement pin is used by another port;
- no port sits on a configuration flash pin.

``tests/pincheck/run.py`` runs the check on the project plan and on 19 bad plans, each of which must give its own message. It then places and routes a slice of the pad layer (``tests/cases/pincheck/reference/reference_top.sv``, the real ``clock_reset`` with both PLLs at their sites, the SDRAM, RGMII and modem pads) with the project LPF. A pre-pack script compares the pin check's table of PLL inputs and the table of edge clock inputs with the chip database, and a post-route script fails unless the route from each reference pin to its PLL uses only pad and reference mux wires. The same slice with ``ref_clk_a`` moved to B5 must fail. The whole runner takes 26 to 60 s, depending on the load.

The routed slice gives these reference paths:

=========  ===  =======================================================================================  ========
PLL        Pin  Wires                                                                                    Delay
=========  ===  =======================================================================================  ========
A, before  G2   ``X0/Y47/JPADDIA_PIO``, 33 general routing wires up to ``X125/Y4/JCLK1``, reference mux  6.699 ns
A, now     A4   ``X0/Y11/JPADDIA_PIO``, ``X1/Y4/JREFCLK0_3``, reference mux, ``CLKI_PLL``                0.250 ns
B          G2   ``X0/Y47/JPADDIA_PIO``, ``X2/Y94/JREFCLK0_2``, reference mux, ``CLKI_PLL``               0.250 ns
=========  ===  =======================================================================================  ========
