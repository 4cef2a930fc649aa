Pins, clocks and resets
=======================

The pad layer of ``downpour_top`` holds every pin with its I/O cell, both PLLs, the modem edge clocks and a reset synchronizer per clock domain. The units sit behind it and see only clocks, resets and word-wide data, so a stub can be swapped for its unit without touching a pin. ``constraints/downpour.lpf`` holds every pin, I/O standard, bank voltage and input clock frequency, and ``flow/pincheck.py`` checks it against the Trellis database (``iodb.json``, package CABGA381). The note Pin and bank plan gives every pin with its settings for the board, in tables generated from the LPF.

Bank plan
---------

We use 177 of the 205 user I/O. Only the true pin of an LVDS pair is a port of the top level, and the complement is taken implicitly, so the top has 167 port bits.

====  ======  =====  ==========================================================  ========
Bank  Side    VCCIO  Use                                                         Used of
====  ======  =====  ==========================================================  ========
0     top     3.3 V  line ports 0 to 5                                           24 of 27
1     top     3.3 V  line ports 6 and 7, SDRAM address, command, clock and DQM   33 of 33
2     right   3.3 V  SDRAM data                                                  32 of 34
3     right   3.3 V  line ports 8 to 15                                          32 of 33
6     left    2.5 V  ``ref_clk``, modem transmit pairs, PHY 0, MDC and MDIO      26 of 33
7     left    2.5 V  ``ref_clk_a``, modem receive pairs, PHY 1                   24 of 32
8     bottom  3.3 V  SPI host, interrupt, board reset                            6 of 13
====  ======  =====  ==========================================================  ========

Banks 1 and 2 together carry the plan's 65 of 67 pins. The SDRAM takes the right end of bank 1 and all of bank 2, so its pins sit in the upper-right corner next to the SDRAM controller. Line ports 6 and 7 take the left end of bank 1.

Pin groups
----------

==========================  =========================================  =====================================================
Interface                   Pins                                       Notes
==========================  =========================================  =====================================================
``ref_clk``, ``ref_clk_a``  G2 (PCLKT6_1), A4 (ULC_GPLL0T_IN)          one oscillator, each pin on its PLL's own input
Line port n                 four pins in order RCLK, RDATA, TCLK,      ports 0 to 5 from E6 to C11, 6 and 7 from D11 to A13,
                            TDATA                                      8 to 15 from L20 to T17
SDRAM address and command   B13 to C17, A17 (CKE), B18 (CLK)           ``a[0]`` at B13 up to ``we_n`` at C17
SDRAM DQM                   A18, B19, A19, B20                         corner pins of bank 1
SDRAM data                  C18 to K19                                 ``dq[0]`` at C18, ``dq[31]`` at K19
Modem transmit              K4, M4, N3 (clock), N2, P1                 A pins of true LVDS pairs, complements K5 N5 M3 M1 P2
Modem receive               F2 (clock, PCLKT7_0), H4, H5, C1, D2       complements E2 G5 H3 D1 E1
PHY 0                       RXC H2 (PCLKT6_0), the rest on F1, G1,     reset on L5
                            H1, J1, J3 to J5, K1 to K3, L4, L5
PHY 1                       RXC G3 (PCLKT7_1), the rest on F3, A2,     reset on C3
                            B1, B2, C2, C3, D5, E3 to E5, F4, F5
MDC, MDIO                   M5, N4                                     bank 6
Host                        R1 SCK, T1 MOSI, T2 CS_n, U2 MISO,         bank 8
                            R3 interrupt, T3 board reset
==========================  =========================================  =====================================================

The configuration flash uses CCLK and, in bank 8, CSSPIN (R2) and D0 to D3 (W2, V2, Y2, W1). We also leave D4 and D5 (V1, U1) free, because a second flash would use them. The interrupt sits on DOUT/CSON (R3), which the device drives high during configuration, so the host sees no interrupt before the image runs.

Departures from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

- The reference enters on two pins from the same oscillator, G2 for PLL B and A4 for PLL A, instead of P3 alone, and PLL A sits in the upper-left corner instead of the upper-right. Each PLL site takes its reference on dedicated wires only from a few pads of its own corner (``PLL_INPUTS`` in ``flow/pincheck.py``), and no pad reaches two sites, so one pin cannot serve both PLLs. The upper-right inputs are all in 3.3 V banks, and the upper-left input A4 is a free pin of the 2.5 V bank 7, like G2. P3 reaches the lower-left PLL as well, and G2 was kept.
- The plan's route for PLL A's reference over the primary clock network is not used. With a DCCA on the reference, nextpnr 0.11 gave the other eight clocks the eight globals that may also feed logic, treated the PLL input as a logic load, skipped the net and still finished. ``flow/route_check.py`` catches that case.
- The modem transmit clock is forwarded 90 degrees after the data, from a third PLL B output on the second bank-6 edge clock. The plan did not fix the phase. We assume the modem forwards its clock centred as well, so neither receiver needs a delay-locked loop.

Checks of the plan
~~~~~~~~~~~~~~~~~~

``flow/pincheck.py`` reads the LPF and the top level's port list and reports one line per fault. It fails on a pin outside the package, a pin used twice, a port outside its interface's banks or side, a bank with two VCCIO needs or with a voltage other than the plan's, a used bank without a ``BANK`` line, a reference (``ref_clk``, ``ref_clk_a``) off the pins that reach its PLL's reference mux on dedicated wires, any other clock input (both RXC, ``mdm_rx_clk`` and every other ``FREQUENCY PORT``) off a PCLKT pin, a transmit LVDS port off the A pin of a left or right bank, a used complement pin, a port on a configuration flash pin, a port without LOCATE or IO_TYPE, a constraint for a name that is not a port, and any LPF statement or port line it cannot parse. The bank plan and the interface rules are tables at the top of the script.

nextpnr itself accepts an LVDS output on a C pin and ignores ``BANK`` lines, and it reports mixed bank voltages only when it writes the bitstream, so the check runs before synthesis.

Clocks
------

======================  =========  ==================================================  =================
Clock                   Frequency  Source                                              Network
======================  =========  ==================================================  =================
``core_clk``            75 MHz     PLL A CLKOP, also its feedback                      primary
``mem_clk``             100 MHz    PLL A CLKOS                                         primary
``sdram_clk_shifted``   100 MHz    PLL A CLKOS2, 187.5 degrees after ``mem_clk``         primary, one load
``mdm_tx_bit_clk``      125 MHz    PLL B CLKOP through ECLKSYNCB, also PLL B feedback  bank 6 edge clock
``mdm_tx_forward_clk``  125 MHz    PLL B CLKOS through ECLKSYNCB, 90 degrees later     bank 6 edge clock
``mdm_tx_word_clk``     62.5 MHz   CLKDIVF (DIV 2.0) of ``mdm_tx_bit_clk``             primary
``eth_tx_clk``          125 MHz    PLL B CLKOS2                                        primary
``eth0_rx_clk``         125 MHz    RXC of PHY 0 on PCLKT6_0                            primary
``eth1_rx_clk``         125 MHz    RXC of PHY 1 on PCLKT7_1                            primary
``mdm_rx_bit_clk``      125 MHz    forwarded clock on PCLKT7_0 through ECLKSYNCB       bank 7 edge clock
``mdm_rx_word_clk``     62.5 MHz   CLKDIVF (DIV 2.0) of ``mdm_rx_bit_clk``             primary
======================  =========  ==================================================  =================

Line RCLK and the SPI clock are sampled as data and drive no clock net. PLL A is fixed to the upper-left site (``EHXPLL_UL``) and PLL B to the lower-left site (``EHXPLL_LL``) by BEL attributes, each next to its reference pin. The outputs of PLL A enter the primary network through the DCCs of the top side, as they did from the upper-right site. Only CLKOP and CLKOS of a PLL reach the edge clocks on dedicated routing, so the two modem transmit clocks take those outputs and ``eth_tx_clk`` takes CLKOS2. Each side has two CLKDIVF, and a CLKDIVF must have the index of its edge clock. nextpnr puts the transmit bit clock on bank 6 ECLK1 with CLKDIV1 and the receive bit clock on bank 7 ECLK0 with CLKDIV0.

PLL settings
~~~~~~~~~~~~

With feedback from output ``fb``, the phase detector runs at 25 MHz / ``CLKI_DIV``, the VCO at that times ``CLKFB_DIV`` times the divider of ``fb``, and every output at the VCO over its own divider. The data sheet limits are 3.125 to 400 MHz at the phase detector, 400 to 800 MHz for the VCO and 400 MHz at an output. An output's phase after the feedback output is (``CPHASE`` - (``DIV`` - 1) + ``FPHASE`` / 8) VCO cycles, so ``CPHASE`` = ``DIV`` - 1 with ``FPHASE`` = 0 is no shift. Both PLLs take the reference with ``CLKI_DIV`` = 1, so the detector runs at 25 MHz. PLL A has ``CLKFB_DIV`` = 3 and a 600 MHz VCO (75 MHz x 8), PLL B has ``CLKFB_DIV`` = 5 and a 625 MHz VCO (125 MHz x 5).

===  ======  =========  =======  ==========  ==========  ===========================
PLL  Output  Frequency  ``DIV``  ``CPHASE``  ``FPHASE``  Phase
===  ======  =========  =======  ==========  ==========  ===========================
A    CLKOP   75 MHz     8        7           0           0, feedback
A    CLKOS   100 MHz    6        5           0           0
A    CLKOS2  100 MHz    6        8           1           3.125 VCO cycles, 187.5 degrees
B    CLKOP   125 MHz    5        4           0           0, feedback
B    CLKOS   125 MHz    5        5           2           1.25 VCO cycles, 90 degrees
B    CLKOS2  125 MHz    5        4           0           0
===  ======  =========  =======  ==========  ==========  ===========================

At 100 MHz a 1.667 ns VCO cycle is 60 degrees, so 3.125 cycles give 187.5 degrees, which puts the SDRAM clock 5.208 ns after ``mem_clk``. The value comes from the SDRAM interface budget (I/O timing budgets, SDRAM), which allows 5.144 to 8.577 ns on grade 8, and is set by the ``SDRAM_CLOCK_EIGHTHS`` parameter of ``clock_reset`` in steps of 7.5 degrees. At 125 MHz a 1.6 ns VCO cycle is 72 degrees, so 1.25 cycles give the 90 degrees of the forwarded clock exactly. Both PLLs carry the charge-pump attributes ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2.

Edge clock start
~~~~~~~~~~~~~~~~

An x2 gearbox needs its word clock in a fixed phase to its edge clock. ``edge_clock_start`` runs in ``core_clk`` for each direction. It waits for its source, stops the edge clocks (ECLKSYNCB ``STOP``) for 8 cycles, resets the CLKDIVF and the gearboxes for 8 cycles while they are stopped, releases the divider for 8 cycles, restarts the edge clocks and reports ready 8 cycles later. The transmit source is PLL B lock. The receive source is the forwarded clock, seen by ``clock_monitor``, which declares it lost after 150 ``core_clk`` cycles (2 us) without an edge of ``mdm_rx_word_clk``. The edge clock keeps running while the clock is lost, so the monitor sees it return, and the sequence then runs again. A lost clock drops ready and holds ``mdm_rx`` in reset. ``mdm_rx_clock_lost`` is also a status output for the link.

Resets
------

Each domain has a ``reset_sync`` (three flops, asynchronous assertion, synchronous release). All domain resets are active high.

==================  ====================  ===============================================================
Domain reset        Clock                 Asserted by
==================  ====================  ===============================================================
``core_reset``      ``core_clk``          board reset, PLL A unlocked, soft reset bit 0
``mem_reset``       ``mem_clk``           not ``system_ready``, soft reset bit 1
``eth_tx_reset``    ``eth_tx_clk``        not ``system_ready``, PLL B unlocked, soft reset bit 2
``eth0_rx_reset``   ``eth0_rx_clk``       not ``system_ready``, soft reset bit 3
``eth1_rx_reset``   ``eth1_rx_clk``       not ``system_ready``, soft reset bit 4
``mdm_tx_reset``    ``mdm_tx_word_clk``   not ``system_ready``, transmit edge clock not ready, soft reset bit 5
``mdm_rx_reset``    ``mdm_rx_word_clk``   not ``system_ready``, receive edge clock not ready, soft reset bit 6
==================  ====================  ===============================================================

``system_ready`` is set in ``core_clk`` when ``core_reset`` first falls and is cleared only by the start-up reset (board reset or PLL A unlocked). At power-up ``core_clk`` therefore leaves reset first, and every other domain follows once its own clock runs. A soft reset of ``core_clk`` alone leaves the other domains running, because it does not clear ``system_ready``.

``soft_reset[6:0]`` is a level input in ``core_clk`` from the host registers. Every request is stretched to at least 8 ``core_clk`` cycles in a register that only the start-up reset clears, so a core reset that clears its own request register still gives a full pulse and closes no loop through the asynchronous resets. A domain stays in reset while its bit is held.

The x1 and x2 DDR cells and the SDRAM I/O registers have no reset. An ECP5 I/O cell shares CE and LSR among its input, output and tristate registers, and the SDRAM outputs come out of configuration in their idle state instead (SET-type registers for CS_n, RAS_n, CAS_n, WE_n, DQM and the data tristate).

Pad layer
---------

==============================  ===================================================================
Pins                            I/O cells
==============================  ===================================================================
Line ports, host SPI, board     plain buffers, sampled as data by the units; MISO is tristated
reset, interrupt, PHY resets    straight from the CS_n pin whenever CS_n is high
SDRAM address, command, DQM     OFS1P3DX or OFS1P3BX I/O registers on ``mem_clk``
SDRAM data                      OFS1P3DX output, OFS1P3BX tristate and IFS1P3DX capture registers
                                on ``mem_clk``, bidirectional buffer
SDRAM clock                     ODDRX1F on ``sdram_clk_shifted`` (1 then 0), the only load of that clock
RGMII transmit                  ODDRX1F on ``eth_tx_clk``, TXC from an ODDRX1F (1 then 0), edge-aligned
RGMII receive                   DELAYG (39 taps) and IDDRX1F on the PHY's RXC
Modem transmit                  ODDRX2F per lane on ``mdm_tx_bit_clk``, clock ODDRX2F (1, 0, 1, 0)
                                on ``mdm_tx_forward_clk``, both with ``mdm_tx_word_clk``
Modem receive                   DELAYG (11 taps) and IDDRX2F per lane
MDIO                            tristate buffer
==============================  ===================================================================

The RGMII timing follows the specification's assumption that both PHYs add the clock delay in both directions. The receive delays assume that the modem centres its forwarded clock in the data eye, as our transmitter does.

Unit boundary
-------------

These are the signals between the pad layer and each unit. Each stub in ``rtl/top/stubs.sv`` has exactly these ports, registers its inputs and drives its outputs to the idle state shown. The modem DDR cells sit in ``mdm_tx_phy`` and ``mdm_rx_phy`` and can be replaced with the link's own pad wrappers of the same ports.

=========================================================  ================================  ==========  ========================================
Signal                                                     Domain                            Width       Stub value
=========================================================  ================================  ==========  ========================================
``line_rclk``, ``line_rdata``                              pins, asynchronous                16 + 16     sampled in ``core_clk``
``line_tclk``, ``line_tdata``                              ``core_clk``                      16 + 16     TCLK low, TDATA high
``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``          ``mem_clk``                       5           CKE low, the others high
``address``, ``bank``, ``dqm``                             ``mem_clk``                       13 + 2 + 4  0, 0, all high
``dq_out``, ``dq_enable``                                  ``mem_clk``                       32 + 1      released
``dq_in``                                                  ``mem_clk``                       32          the pins one edge earlier
``tx_data``, ``tx_control`` (each MAC)                     ``eth_tx_clk``                    8 + 2       idle, [3:0] and TX_EN on the rising edge
``rx_data``, ``rx_control`` (each MAC)                     ``eth0_rx_clk``, ``eth1_rx_clk``  8 + 2       [3:0] and RX_DV from the rising edge
``mdm_tx_lane_bits``                                       ``mdm_tx_word_clk``               16          0, lane n in [4n+3:4n], bit 4n first
``mdm_rx_lane_bits``                                       ``mdm_rx_word_clk``               16          lane n in [4n+3:4n], bit 4n first
``spi_sck``, ``spi_cs_n``, ``spi_mosi``                    pins, asynchronous                3           sampled in ``core_clk``
``spi_miso``, ``spi_miso_enable``                          ``core_clk``                      2           released
``irq_n``                                                  ``core_clk``                      1           high
``mdc``, ``mdio_out``, ``mdio_enable``, ``mdio_in``        ``core_clk``                      3 + 1       idle, MDIO released
``phy_reset_n``                                            ``core_clk``                      2           both PHYs held in reset
``soft_reset``                                             ``core_clk``                      7           0
``pll_a_locked``, ``pll_b_locked``, ``mdm_rx_clock_lost``  ``core_clk``                      3           status to the host
=========================================================  ================================  ==========  ========================================

Every unit also receives its clocks and the domain resets above. A word-clock port gets the word clock itself.

Verification
------------

``tests/pincheck/run.py`` runs the check on the project LPF and on a small plan that must pass, then on 19 bad plans in ``tests/cases/pincheck`` (the expected message in the first line), a top level with an unreadable port line and a missing database. It checks that the tables of the note Pin and bank plan are those that ``flow/pin_table.py`` writes. It then places and routes a slice of the pad layer (``tests/cases/pincheck/reference``) with the project LPF through ``tests/pincheck/reference_route.sh``. There ``clock_inputs.py`` compares ``PLL_INPUTS`` and the edge clock table with the nextpnr chip database, and ``reference_route.py`` fails unless each PLL's reference runs from its pin on pad and reference mux wires alone. The slice with ``ref_clk_a`` moved to B5 must fail. All 26 cases behave as expected in 26 to 60 s, depending on the load.

We saw each new check fail: with the reference rule disabled in a copy of the script the runner reported the two reference cases as misses, an extra function in the upper-left row of ``PLL_INPUTS`` gave a chip database fault, and the slice built from the previous ``clock_reset`` and LPF (PLL A in the upper right, fed from G2) failed with 33 wires of general routing on PLL A's reference. The flash rule used to match only the first name of a pin's function, so it accepted a port on R2 (HOLDN/DI/BUSY/CSSPIN/CEN), and ``flash_select_pin.lpf`` passed that script with no fault. Earlier, with the PCLK rule disabled, the runner reported the clock cases as misses.

``tests/top_smoke/run.sh`` simulates the top with our models of EHXPLLL, ECLKSYNCB, CLKDIVF, ODDRX1F, IDDRX1F, ODDRX2F, IDDRX2F and DELAYG, and with Yosys's ECP5 library for the I/O registers and buffers. In about 1 s (16.4 us simulated) it checks:

- the period of every generated clock and pin clock, and the phases of ``sdram_clk`` (5.208 ns after ``mem_clk``), ``mdm_tx_forward_clk`` and the ``mdm_tx_clk`` pin (2 ns after the bit clock), and the word clocks (aligned to their bit clocks);
- that every reset is asserted by the board reset, that ``core_reset`` is released first and no domain before its PLL locks, after power-up and after a board reset in mid-run;
- that a soft reset of each domain resets that domain and no other;
- that loss of the forwarded clock is declared between 1.9 and 2.2 us and resets only ``mdm_rx``, which is released again when the clock returns;
- every 50 ns from the start, that line, SDRAM, RGMII, PHY reset, MISO, interrupt and MDIO outputs are in their idle state and no clock pin is unknown.

The PLL model checks the phase detector, VCO and output limits and refuses to lock outside them. We saw the test fail on each of these changes to a copy of the RTL: CKE driven high, a ``mem_clk`` divider of 5, an SDRAM phase of 240 degrees, ``mem_clk`` released without waiting for core, the eth0 receive soft reset wired to eth1, the receive reset not waiting for the edge clock, MISO driven always, the forwarded clock phase at 18 degrees and a PLL A VCO of 900 MHz.

``flow/synth_top.sh`` runs the pin check, synthesizes with Yosys (``read_slang``, ``synth_ecp5``) and packs with nextpnr-ecp5 (14 s). With ``--route`` it also places and routes the skeleton, fails any net with loads but no routing (``flow/route_check.py``) and packs a bitstream (25 s). The skeleton routes on the committed seed with every clock met.

===================  ========  ===========
Clock                Required  Routed Fmax
===================  ========  ===========
``core_clk``         75 MHz    156.9 MHz
``mem_clk``          100 MHz   174.9 MHz
``eth_tx_clk``       125 MHz   1,270 MHz
``eth0_rx_clk``      125 MHz   685.9 MHz
``eth1_rx_clk``      125 MHz   581.4 MHz
``mdm_tx_word_clk``  62.5 MHz  1,416 MHz
``mdm_rx_word_clk``  62.5 MHz  713.3 MHz
===================  ========  ===========

All 88 I/O registers and DDR cells are packed into the I/O logic (63 IOLOGIC, 25 SIOLOGIC). Out of context, ``edge_clock_start`` reaches 382 MHz and ``clock_monitor`` 357 MHz against ``core_clk``.

We placed and routed the whole design at 4b6cf4e, with PLL A at the upper-left site, on grade 8 with the options of ``flow/pnr.sh`` and ``reference_route.py`` and ``route_check.py`` after routing. Seed 2 met every clock and left no net unrouted in 19 min, and its bitstream packs. Both references ran on their dedicated paths, and the SDRAM clocks left the upper-left PLL through the top DCCs as in the slice (``mem_clk`` on TDCC3 to ``X125/Y11/G_HPBX0600``, ``sdram_clk_shifted`` on TDCC1 to ``X117/Y1/G_HPBX0000``). Seed 4 placed with ``core_clk`` estimated at 52.6 MHz, stalled in the router with about 17,500 arcs left and was stopped after 30 min. The earlier figures are from the run record of 8ffaf80 on grade 8, with PLL A at the upper-right site. The seeds and the RTL differ, so the table shows that the design still closes, not an effect of the move.

===================  ========  ==============  ==============
Clock                Required  4b6cf4e seed 2  8ffaf80 seed 4
===================  ========  ==============  ==============
``core_clk``         75 MHz    76.7 MHz        76.0 MHz
``mem_clk``          100 MHz   112.0 MHz       120.3 MHz
``eth_tx_clk``       125 MHz   186.6 MHz       180.1 MHz
``eth0_rx_clk``      125 MHz   165.7 MHz       141.6 MHz
``eth1_rx_clk``      125 MHz   152.9 MHz       169.4 MHz
``mdm_tx_word_clk``  62.5 MHz  93.2 MHz        93.3 MHz
``mdm_rx_word_clk``  62.5 MHz  103.1 MHz       95.4 MHz
===================  ========  ==============  ==============

Known limits
------------

- The insertion delay of PLL A's outputs from the upper-left corner to the SDRAM pins is not characterized. nextpnr gives every hop of the global network the same delay, so it shows no change from the upper-right site. The reference jitter at each pin and the PLL's input jitter limit were not checked.
- Each PLL's feedback runs from CLKOP to CLKFB over four wires of general routing next to the PLL (nextpnr routes it there), so the feedback does not include the insertion delay of the global or edge clock network. No clock of either PLL is timed against the reference, so this only moves their phase to the reference pin.
- nextpnr does not time the paths to and from the pins. ``flow/io_budget.py`` budgets every interface from the routed design's I/O cell and route delays, with the part, board and clock network figures assumed (note I/O timing budget), and ``make pnr`` fails on a negative margin.
- The DELAYG tap counts are set outright (``DEL_MODE`` ``USER_DEFINED``), because with a mode alone Yosys passes ``DEL_VALUE`` 0, which nextpnr takes over the mode, and the cells were built with no taps. The model takes a nominal 25 ps per tap. Silicon values are not modelled.
- The models cover only what the top uses: integer CLKDIVF ratios, no dynamic PLL phase and no IDDRX2F word alignment. They stop the simulation when a setting outside that is used. The PLL model locks after 64 reference cycles, far sooner than silicon.
- The clock crossings of the reset tree (soft reset and ``system_ready`` into each domain's synchronizer) are asynchronous resets and appear as unconstrained cross-domain paths in the nextpnr report.
- The stubs keep every pin in the netlist with ``keep`` registers. No stub logic is exercised beyond its idle state.
