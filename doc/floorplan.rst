Floorplan
=========

The floorplan is a nextpnr pre-place script (``flow/floorplan.py``) that every place-and-route run of the whole design loads. It fixes the site of every block RAM and confines the groups of logic in the Regions table to rectangles. Everything else is placed freely by the static placer. Tile coordinates below are nextpnr's: columns 0 to 125 from the left edge, rows 0 to 94 from the top edge. The LFE5U-85F has its 208 block RAMs in four rows (22, 46, 70 and 82), 52 to a row.

Pins and fixed resources
------------------------

The pin plan puts the interfaces on the die as follows, and the floorplan follows it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Interface
     - Pins
     - Tiles
   * - SDRAM
     - top edge and upper right edge
     - columns 78 to 121 of row 0, rows 11 to 44 of column 125
   * - RGMII, both PHYs
     - left edge
     - rows 17 to 56
   * - Modem link
     - left edge
     - rows 38 to 44 (receive) and 56 to 92 (transmit)
   * - Line ports 0 to 7
     - top edge
     - columns 6 to 76
   * - Line ports 8 to 15
     - right edge
     - rows 47 to 92
   * - Host SPI and board reset
     - bottom edge
     - columns 4 to 18
   * - PLL A and PLL B, each on its own reference pin
     - upper left and lower left corners
     - (1, 4) and (2, 94)

Block RAM sites
---------------

Every block RAM gets its site in the script, assigned in name order within a stretch of one row. We fix them because of a placer fault. The static placer starts every cell within a tile or two of the die centre, and the block RAMs of one memory share every input but their data, so two of them can see the same wirelength and density forces and stay stacked on one site for good. On the seeds of 8ffaf80 that never converged, the placer's density dump at iteration 800 showed eight bins holding exactly two block RAMs each, which is the 15.1% (16 of 106) block RAM overlap that the log reported from iteration 600 to the stop at 2,000. With fixed sites the block RAM group has no movable cell, and the same seed converges in 535 iterations.

A memory whose stretch holds at least twice as many sites as it has block RAMs takes every other site (the queue manager's, the transmit FIFOs', the modem link's, the profile tables', the demapper's and the mapper's), which leaves routing between its blocks. With the host's blocks in row 70 and every memory packed, router1 stalled on two of four seeds at b11ee7e, and router2's congestion maps put the host's register read address at the top. That change and the host's move to row 82 routed both stalled seeds in under 420 s (place-and-route record of dd8d060).

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Memory
     - Row
     - Columns
     - Reason
   * - Recovery circuit n, four each
     - 46 (n < 8) or 70
     - one strip each
     - beside the circuit's oscillator and elastic buffer logic
   * - Recovery read history
     - 70
     - 40 to 48
     - between the two banks of strips
   * - Queue manager FIFOs and prefetch
     - 22
     - 60 to 92
     - inside the queue region, towards the SDRAM controller
   * - MAC receive FIFOs
     - 22
     - 22 to 44
     - between the receivers at the pins and the queue manager
   * - MAC transmit FIFO 0 and 1
     - 46 and 22
     - 4 to 20
     - in the row nearest each PHY's transmit pins
   * - Profile tables, demapper, mapper
     - 82
     - 40 to 96
     - below the recovery strips, which the demapper writes
   * - Modem link FIFOs
     - 70
     - 4 to 20
     - near the link pins on the left edge
   * - Framers' DS1 phase tables, sixteen
     - 46 and 22
     - 22 to 46 and 46 to 58
     - between the MACs and the recovery strips, near the line pins of the top edge
   * - Host bank and list shadow
     - 82
     - 22 to 39
     - left of the profile tables, away from the recovery history and the strips

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Region
     - Tiles (x0, y0) to (x1, y1)
     - Reason
   * - ``recovery_n``, one per circuit
     - eight strips of 9 to 12 columns from column 49 to 125, rows 36 to 57 (circuits 0 to 7) or 60 to 80 (circuits 8 to 15)
     - Each circuit's oscillator and elastic buffer sit around the four block RAMs of its buffer, so the buffer's read and write paths stay inside a strip. The recovery loops are the limit on grade 7, and this keeps them short and alike on every seed.
   * - ``queues``
     - (44, 1) to (92, 28)
     - The queue manager, its counters and the prefetch FIFO lie between the receive FIFOs on the left and the SDRAM controller at the top right. Unconstrained, the manager spread from column 31 to 108 and its admission path crossed the die (14.35 ns at 8ffaf80).
   * - ``sdram``
     - (84, 1) to (125, 20)
     - The SDRAM controller sits under the SDRAM pins, so its command and data registers reach the I/O cells in short routes.
   * - ``mac_receive``
     - (1, 28) to (24, 60)
     - The byte decode and classification of each receiver run on its PHY's RXC and sit beside the RGMII pins. On grade 7 at 57ecb0c the decode was placed 35 columns from its pins and missed ``eth0_rxc``. The frame FIFOs are left out of the region.
   * - ``memory_reset``
     - (56, 1) to (92, 24)
     - The flip-flop that resets the queue unit's memory side sits over its 45 loads, which lie within (57, 12) to (87, 23). Left free, it was placed at (28, 47), and its 4.9 ns net decided ``mem_clk`` on both grades at 1839086 (99.7 MHz on grade 7).
   * - ``demapper`` (owned)
     - (40, 72) to (100, 94)
     - The demapper stays around its ring in row 82. Left free, its stamp queue followed the frame tracker to row 23 while the ring writer stayed in row 81, and the path from ``stamp_count`` through ``rx_ready`` to the ring writer crossed the die twice in one cycle (13.80 ns, 11.73 ns of it routing, on grade 7 at 1839086).
   * - ``host`` (owned)
     - (14, 56) to (52, 94)
     - The register bank and the register slices of the seven counter streams stay around the bank's block RAMs in row 82. Left free, the slices followed their sources to row 30, and the bank's counter grant and its register read selection ran from there to the bank in row 66 within one cycle (13.34 ns on a grade 7 probe, grade 7 record of afaea67).

Synthesis names a LUT after one of the nets around it, and that net can belong to another unit. A region taken by name alone therefore caught the frame event collector's logic, which carried demapper names, and let the host's register read selection, which carried an Ethernet name, go free. In an owned region the unit's flip-flops, memories and carry chains go by name, and each plain LUT goes by the registers it drives through other plain LUTs. A LUT whose every such register is the unit's joins the region, and one named after the unit that drives none of the unit's registers stays free.

Worst paths
-----------

nextpnr reports only the worst path of each clock, so ``flow/setup_paths.py DIRECTORY SEED --grade G`` lists the 30 worst endpoints of every clock from the routed netlist and the SDF of a run, with every cell of each path, its tile and the largest net. It times register to register paths within one clock on rising edges, from the SDF's latest delays and the endpoint's setup figure, with the clock network at zero delay as nextpnr has it. The worst path of each clock must agree with nextpnr's within 2% or 0.2 ns, and the periods with the targets in the log, or the script fails, as it does on a missing file, an unparsed line or a clock without paths. On the grade 7 run of 826edf7 (seed 3) all seven clocks agree within 0.005 ns, and against nextpnr's detailed timing report every endpoint delay agrees. With one net of the ``core_clk`` path made 0.3 ns longer in a copy of the SDF it fails with "worst path of $glbnet$core_clk is 14.098 ns here and 13.80 ns", and with ``core_clk`` constrained to 80 MHz in a copy of the report it fails on the period. ``make pnr`` writes the list for every seed that finished routing. Like the hold check it leaves out the pad-side output of an I/O cell, to which nextpnr gives a 0.5 ns clock to output delay that would make a false loop into the same cell, so 14 RGMII and modem receive inputs are left to the interface budgets.

Placement
---------

The picture shows the committed seed 3 of ``make pnr`` at afaea67 (place-and-route record of afaea67 on grade 8), one colour per unit: recovery red, mapper blue, demapper cyan, profile tables dark blue, modem link green, host ochre, framers pink, MAC receivers yellow, MAC transmitters khaki, queues teal, SDRAM controller brown.

.. image:: ../runs/pnr/2026-12-25-grade8-afaea67-seed3.png
   :alt: placement of seed 3 at afaea67
