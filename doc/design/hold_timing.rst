Hold timing
===========

Hold is checked after routing by ``flow/hold_check.py``. For every seed it reads the routed netlist, the SDF and the timing report that nextpnr writes, walks the earliest arrival of data from every register to every register input, and compares it with the latest arrival of the capture clock plus the hold figure of the capture cell. nextpnr's own hold report is not used, because on ECP5 it misses real violations and reports false ones.

Inputs
------

=======================  ===========================  ==========================================================
File                     Written by                   Used for
=======================  ===========================  ==========================================================
``routed-SEED.json``     ``nextpnr-ecp5 --write``     connectivity, placement, cell modes, routed clock tree
``top-SEED.sdf``         ``nextpnr-ecp5 --sdf``       routing and cell delays, hold figures
``report-SEED.json``     ``nextpnr-ecp5 --report``    the constrained clocks, each of which must time a path
=======================  ===========================  ==========================================================

The Trellis database of the installed tools is read as well: the I/O cell figures of the speed grade (``timing/speed_8/cells.json``) and the quadrants and clock taps of the device (``LFE5U-85F/globals.json``).

Delays
------

- Data arcs take the earliest delay of the SDF, the lesser of rise and fall.
- nextpnr builds its routing delays from the database figures times 1.1, the least ones too. The earliest routing delays are divided by 1.1 again, so data arrives no later than the database allows.
- Hold figures take the largest value of the SDF's ``SETUPHOLD`` entries.
- nextpnr writes fixed figures for the I/O logic cells (setup 100 ps, hold 0, clock to output 500 ps). For these cells we also read the database figures of the cell's mode (IREG, OREG, TSREG, IDDRX1F, ODDRX1F, IDDRX2F or ODDRX2F) and keep the larger hold and the smaller clock to output. A cell mode that the check does not know stops it with an error.

Clock arrival
-------------

The arrival of every clock pin is traced back through the routed netlist to its root, which is a PLL output or a pin. The trace passes DCCA, CLKDIVF, ECLKSYNCB, the edge clock buffers and LUTs, and adds the SDF's routing and cell delays on the way. The capture clock takes its latest arrival and the launch clock its earliest. Arcs that both clocks share are credited once, because one arc cannot be early and late in the same cycle.

The SDF gives every arc of the primary clock network zero delay, and the database has no figure for it either. We therefore take from the routing of each clock net (the ``ROUTING`` attribute of the routed netlist) the row branch that feeds each sink, and check that the sink's tile and the branch's tap are both on the routed tree, using the quadrants and taps of ``globals.json``. I/O cells and block RAMs take their clock from a neighbouring tile, which the routing names, and the trace follows it there. Two sinks of one primary clock are then given an assumed skew by the last branch of the tree that they share:

=============================================  =================
Launch and capture sinks                       Assumed skew
=============================================  =================
same tile                                      0
same row branch (same tap, side and row)       50 ps
same quadrant                                  150 ps
different quadrants                            300 ps
=============================================  =================

These figures are assumptions and not data, marked as such until a figure for the primary network of the device is found. ``--skew ROW,QUADRANT,DEVICE`` replaces them. A register clocked through fabric routing (as in the planted cases) takes its arrival from the SDF alone. Between two different clock nets of one root, the full 300 ps is charged whenever either net is on the primary network.

Path classes
------------

Each launch and capture pair is timed when both clocks come from the same root. Pairs of different roots are the asynchronous crossings of the clock plan and are counted, not timed. Every pair falls in one class:

=================  ========================================================================================
Class              Pairs
=================  ========================================================================================
``same-clock``     launch and capture on one clock net, neither an I/O cell (flip-flops, LUT RAM, block RAM)
``gearbox``        a word clock register and an IDDRX2F or ODDRX2F (the modem link)
``io-sdr``         a register and a single-rate I/O register (the SDRAM pins on ``mem_clk``)
``io-ddr``         a register and an IDDRX1F or ODDRX1F (the RGMII pins and the SDRAM clock pin)
``derived-clock``  two clock nets of one root through fabric logic (the planted case)
=================  ========================================================================================

The first four classes must each find at least one pair in the whole design. The hold slack of a pair is

    earliest launch clock + earliest clock to output + earliest data path − latest capture clock − hold − assumed skew + shared arcs

and every negative slack fails the check. Rising and falling edges are not told apart, which can only make a slack smaller.

Two kinds of input are not timed here. Inputs of I/O cells from their pins belong to the interface budgets. The transfer from the word clock to the edge clock inside an x2 cell is part of the hard gearbox, so instead of a slack we check its clock topology: the cell's word clock must come from the CLKDIVF of the same edge clock that the cell takes on ECLK. The forwarded modem clock is the one exception. Its ODDRX2F takes ECLK from the PLL B output 1.25 VCO cycles (90 degrees) after the bit clock, which is allowed because its data inputs are constant.

Running the check
-----------------

::

    python3 flow/hold_check.py DIRECTORY SEED...

For each seed the check prints the worst slack of every class with its path and skew level, the worst same-clock slack of every clock, the gearbox topology of every x2 cell, the timed endpoints by cell type and the clocks that reach clock pins but time no path. It exits with 1 on a negative slack, a missing file, an SDF line it cannot parse, an SDF that ends before its last parenthesis, an SDF and netlist that differ in their cells, a connection of the netlist without a routed delay in the SDF, a clock sink that is not on the routed tree, a required class with no pair, a clock of the report with no timed path, or a gearbox of unknown topology. ``--classes`` names the classes that must be found, for cases smaller than the design. The whole design takes about 35 s and 0.9 GB on one core.

``flow/pnr.sh`` is to give every seed's nextpnr ``--write "$out/routed-$seed.json" --sdf "$out/top-$seed.sdf"`` and then to run ``python3 flow/hold_check.py "$out" $seeds`` over the seeds that finished routing. A seed without routed output has no hold result, which the place-and-route summary already reports.

What nextpnr reports
--------------------

nextpnr-ecp5 0.11.1 checks hold between registers of one clock net and between clocks that it finds related through fabric logic, and prints ``N Hold/min time violations`` and one error per path only when N is above zero. ``flow/hold_planted.sh`` runs three planted register pairs and the pad layer through the options of ``flow/pnr.sh`` (``--85k --package CABGA381 --speed 8 --placer static``, clock constraints as ``FREQUENCY PORT`` in our LPF style):

==================  ==========================================================  ====================  ==============================
Case                Construction                                                ``hold_check.py``     nextpnr
==================  ==========================================================  ====================  ==============================
``same_clock``      two flip-flops on one global clock, no logic between them   +0.374 ns             no hold line, exit 0
``late_capture``    capture clock taken off the global net through eight LUTs   −4.451 ns, exit 1     no hold line, exit 0
``early_capture``   the same chain on the launch clock                          +4.110 ns             1 violation, exit 1
``io_hold``         the design's pad layer and clocking with small registers    +0.333 ns worst       no hold line, exit 0
==================  ==========================================================  ====================  ==============================

The late capture fails in every corner. With the capture clock at its earliest, no assumed skew and the least hold figure, its slack is still −2.8 ns. nextpnr misses it because it adds the delay between the two clocks (1.44 ns, the cell delays of the chain only) to the hold slack where it must be subtracted, and it leaves out the routing of the chain. The same sign makes it flag the early capture, whose data arrives 4.1 ns after the hold window has closed. Within one clock net its formula is right, but it sees the primary network as zero delay, and the shortest flip-flop path (0.329 ns clock to output and at least 0.26 ns of routing) is longer than the largest hold figure of a slice (0.232 ns), so it cannot fire there. The absence of the hold line therefore shows neither a pass nor a missing analysis, and no hold result is taken from it.

The same script also gives the check bad inputs made from the pad layer case, each of which must fail it with its own message: an SDF cut at two thirds of its length, a missing report, an SDF without the arc into one SDRAM output register, and a report with a clock that the design lacks. It takes about 30 s and exits with 1 on any outcome other than the expected one.

Result on the grade 8 runs of 8ffaf80
--------------------------------------

Seeds 4 and 3 of commit 8ffaf80, written with SDF, pass every class. Seed 4 meets every clock, and seed 3 misses ``core_clk`` (69.7 MHz), which does not bear on hold. The pairs are counted on seed 4:

===============  ========  ========  ===========  =========================================================================  ====================
Class            Seed 4    Seed 3    Pairs        Worst path of seed 4                                                       Sinks
===============  ========  ========  ===========  =========================================================================  ====================
``same-clock``   0.193 ns  0.074 ns  98,441       ``core_clk``, ``core.recovery.engine.clamped[3]`` bit to bit, X68 to X67   different quadrants
``gearbox``      0.896 ns  0.468 ns  33           ``mdm_rx_lane[2]`` IDDRX2F to the lane receiver's history register         different quadrants
``io-sdr``       0.626 ns  0.626 ns  152          ``ethernet.cs_n`` to the ``sdram_cs_n`` output register                    same quadrant
``io-ddr``       0.617 ns  0.542 ns  40           ``eth1_rxd[0]`` IDDRX1F to the MAC's receive byte register                 same quadrant
===============  ========  ========  ===========  =========================================================================  ====================

On both seeds the worst same-clock pair is a direct connection between two flip-flops in columns 68 and 67, on either side of the boundary between the left and right quadrants, so it carries the full 300 ps of assumed skew (``core.recovery.engine.pass`` on seed 3). The eight lane cells of the modem link take their word clocks from the dividers of their own edge clocks, and the forwarded clock cell passes as the allowed exception. ``sdram_clk_shifted`` reaches only the ODDRX1F of the SDRAM clock pin, whose data inputs are constant, so no register path starts or ends on it.

The assumed skew is the largest term. The worst same-clock slack before the assumed skew is taken off is the skew that each level can bear:

=====================  ========  ========
Launch and capture     Seed 4    Seed 3
=====================  ========  ========
same tile              0.335 ns  0.335 ns
same row branch        0.348 ns  0.352 ns
same quadrant          0.361 ns  0.361 ns
different quadrants    0.493 ns  0.374 ns
=====================  ========  ========

A primary network whose halves differ by more than 0.37 ns would therefore fail hold on seed 3. Doubling every assumed figure (``--skew 100,300,600``) makes the check fail by 0.107 ns on seed 4.

Limits
------

- The skew of the primary clock network is assumed, not measured or taken from a data sheet, and it decides the worst slack.
- The x2 gearbox transfer is checked by topology only. The SDF places the word clock 0.10 to 0.18 ns after the edge clock at every x2 cell, but without the primary network's delay that figure says little.
- Inputs of I/O cells from their pins are left to the interface budgets, which nextpnr does not time either.
- At each pin only the earliest launch of each clock net and branch is kept, and launches later than the earliest one by more than the largest assumed skew are dropped. Neither changes a slack on the primary network. On a clock net in fabric routing the shared arcs are credited for the earliest launch only, which can differ from another launch of that net by the spread of its last arc.
- nextpnr wrote no SDF for the older routed runs, so only seeds 4 and 3 of 8ffaf80 have been checked, and the committed seed 1 has no hold result.
