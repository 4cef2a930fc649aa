Clock and reset plan
====================

Downpour takes one 25 MHz reference on two pins, the receive clock of each gigabit PHY and the modem's forwarded clock. Two PLLs make the core, memory, RGMII and modem transmit clocks from the reference, and the modem's two word clocks come from edge clock dividers. Every domain leaves reset through its own synchronizer, and every signal that passes between domains goes through a Gray-coded FIFO, a two-flop or three-flop synchronizer, a toggle or a request and acknowledge handshake. Pins and PLL sites follow the note Pins, clocks and resets.

Clocks
------

======================  =========  ==================================================  ===============  =================
Clock                   Frequency  Source                                              Phase (degrees)  Network
======================  =========  ==================================================  ===============  =================
``core_clk``            75 MHz     PLL A CLKOP, also its feedback                      0                primary
``mem_clk``             100 MHz    PLL A CLKOS                                         0                primary
``sdram_clk_shifted``   100 MHz    PLL A CLKOS2                                        187.5            primary, one load
``mdm_tx_bit_clk``      125 MHz    PLL B CLKOP through ECLKSYNCB, also PLL B feedback  0                bank 6 edge clock
``mdm_tx_forward_clk``  125 MHz    PLL B CLKOS through ECLKSYNCB                       90               bank 6 edge clock
``mdm_tx_word_clk``     62.5 MHz   CLKDIVF (DIV 2.0) of ``mdm_tx_bit_clk``             0                primary
``eth_tx_clk``          125 MHz    PLL B CLKOS2                                        0                primary
``eth0_rx_clk``         125 MHz    RXC of PHY 0 on H2 (PCLKT6_0)                       PHY              primary
``eth1_rx_clk``         125 MHz    RXC of PHY 1 on G3 (PCLKT7_1)                       PHY              primary
``mdm_rx_bit_clk``      125 MHz    forwarded clock on F2 (PCLKT7_0) through ECLKSYNCB  modem            bank 7 edge clock
``mdm_rx_word_clk``     62.5 MHz   CLKDIVF (DIV 2.0) of ``mdm_rx_bit_clk``             0                primary
======================  =========  ==================================================  ===============  =================

PLL A phases are given after ``core_clk`` and PLL B phases after ``mdm_tx_bit_clk``. Both PLLs take the reference undivided, so their phase detectors run at 25 MHz. PLL A runs its VCO at 600 MHz and PLL B at 625 MHz.

===  =============  ======  =======  ==========  ==========  =================================================
PLL  Site           Output  ``DIV``  ``CPHASE``  ``FPHASE``  Clock
===  =============  ======  =======  ==========  ==========  =================================================
A    ``EHXPLL_UL``  CLKOP   8        7           0           ``core_clk``, feedback with ``CLKFB_DIV`` 3
A    ``EHXPLL_UL``  CLKOS   6        5           0           ``mem_clk``
A    ``EHXPLL_UL``  CLKOS2  6        8           1           ``sdram_clk_shifted``
B    ``EHXPLL_LL``  CLKOP   5        4           0           ``mdm_tx_bit_clk``, feedback with ``CLKFB_DIV`` 5
B    ``EHXPLL_LL``  CLKOS   5        5           2           ``mdm_tx_forward_clk``
B    ``EHXPLL_LL``  CLKOS2  5        4           0           ``eth_tx_clk``
===  =============  ======  =======  ==========  ==========  =================================================

An output lags the feedback output by (``CPHASE`` - ``DIV`` + 1 + ``FPHASE``/8) VCO cycles. At 100 MHz a VCO cycle is 60 degrees, so CLKOS2 lags by 3.125 cycles, which is 187.5 degrees or 5.208 ns, 0.064 ns inside the early end of the 5.144 to 8.577 ns window of the SDRAM budget (I/O timing budgets, SDRAM). At 125 MHz a VCO cycle is 72 degrees, so CLKOS lags by 1.25 cycles, exactly 90 degrees. Each PLL takes the reference on the dedicated input of its own corner, because no pad reaches two PLL sites. PLL A sits at the upper-left corner and takes A4 (``ref_clk_a``), and PLL B sits at the lower-left corner next to the modem and PHY pins and takes G2 (``ref_clk``).

The SDRAM clock pin (B18) is the only load of ``sdram_clk_shifted``, through an ODDRX1F that sends 1 then 0. The crossing check finds no path from that clock into any register, so no data crosses from the shifted clock. The line receive clocks and the SPI clock are sampled as data in ``core_clk`` and drive no clock net.

Board requirements
~~~~~~~~~~~~~~~~~~

The board must supply:

- one 25 MHz LVCMOS25 oscillator driving both G2 (bank 6) and A4 (bank 7), within 50 ppm of nominal as the specification assumes for every reference;
- the RXC of each PHY at 125 MHz on H2 and G3, with the PHY adding its clock delay in both directions, so that the FPGA captures and launches edge-aligned RGMII;
- the modem's forwarded clock at 125 MHz as an LVDS pair on F2 and E2, centred in the data eye as our own transmitter centres it;
- ``board_reset_n`` on T3 (LVCMOS33 with internal pull-up), active low, with no timing requirement because it is synchronized inside.

Edge clock start
~~~~~~~~~~~~~~~~

The x2 gearboxes need the CLKDIVF word clock in a fixed phase to its edge clock. ``edge_clock_start`` runs once per direction in ``core_clk``:

#. It waits for its source through a three-flop synchronizer. The transmit source is PLL B lock and the receive source is the ``clock_monitor`` of ``mdm_rx_word_clk``.
#. It asserts ECLKSYNCB ``STOP`` together with the reset of the CLKDIVF and the gearboxes.
#. Nine cycles later it releases the divider and gearbox reset, with ``STOP`` still asserted.
#. Nine cycles later it releases ``STOP``, and nine cycles after that it reports ready.

Every step lasts at least eight ``core_clk`` cycles (106.7 ns), which bounds the routed delay of each control. The monitor declares the receive clock lost after 150 ``core_clk`` cycles (2 us) without a toggle from ``mdm_rx_word_clk``. The edge clock keeps running while the clock is lost, so the monitor sees the clock return and the sequence runs again. A lost clock drops ready and holds ``mdm_rx`` in reset.

Resets
------

Each domain has a ``reset_sync`` of three flops with asynchronous assertion and synchronous release. All domain resets are active high.

=================  ===================  =====================================================================
Reset              Clock                Asserted by
=================  ===================  =====================================================================
start-up           ``core_clk``         ``board_reset_n`` low, PLL A not locked
``core_reset``     ``core_clk``         start-up, soft reset bit 0
``mem_reset``      ``mem_clk``          not ``system_ready``, soft reset bit 0 or 1
``eth_tx_reset``   ``eth_tx_clk``       not ``system_ready``, PLL B not locked, soft reset bit 2
``eth0_rx_reset``  ``eth0_rx_clk``      not ``system_ready``, soft reset bit 3
``eth1_rx_reset``  ``eth1_rx_clk``      not ``system_ready``, soft reset bit 4
``mdm_tx_reset``   ``mdm_tx_word_clk``  not ``system_ready``, transmit edge clock not ready, soft reset bit 5
``mdm_rx_reset``   ``mdm_rx_word_clk``  not ``system_ready``, receive edge clock not ready, soft reset bit 6
=================  ===================  =====================================================================

``system_ready`` is set in ``core_clk`` when ``core_reset`` first falls, and only the start-up reset clears it. At power-up ``core_clk`` therefore leaves reset first, and every other domain follows three edges of its own clock after that clock runs and its other conditions clear.

The soft resets are the bits of ``DOMAIN_RESET``, a ``core_clk`` register. Each request is stretched in a register that only the start-up reset clears, so a core reset that clears its own request still gives a full pulse and no loop forms through the asynchronous resets. A domain stays in reset while its bit is held. A write of bit 0 asserts ``core_reset`` one cycle after the write and holds it for 13 ``core_clk`` cycles: 10 of the stretch (the request itself, then a count of 8) and 3 for the release of the synchronizer.

The specification's Resets section fixes what a reset of one domain alone does to traffic. In short:

- ``core_clk`` restarts every core unit and takes ``mem_clk`` with it, so the queues and the host registers are lost;
- ``mem_clk`` repeats the SDRAM power-up and declares the rings lost, and the circuits are not affected;
- ``eth_tx_clk`` clears both transmit FIFOs;
- ``eth0_rx_clk`` or ``eth1_rx_clk`` restarts that receiver at the next preamble;
- ``mdm_tx`` clears the link transmitter and ``mdm_rx`` realigns the receiver.

Every crossing FIFO holds both sides not ready while either side is in reset or in its reset handshake, so no port accepts a transfer while the logic behind it is in reset.

Few flops have an asynchronous reset. They are the flops of the eight reset synchronizers, 69 ``core_clk`` flops of ``clock_reset``, ``edge_clock_start`` and ``clock_monitor`` on the start-up reset, one local reset flop in each PHY receive domain, and two flops in ``mem_clk`` (``ethernet_core``), the queue unit's memory-side reset and the SDRAM controller's reset behind it. Every other register takes its domain reset as synchronous data. The DDR cells and the SDRAM I/O registers have no reset, except the x2 gearboxes, whose reset comes from the edge clock start.

Clock crossings
---------------

``flow/crossings.py DIRECTORY SEED`` reads ``DIRECTORY/routed-SEED.json`` (nextpnr ``--write``) and ``DIRECTORY/top-SEED.sdf`` (nextpnr ``--sdf``). It finds the clock of every register by tracing its clock pin through the clock buffers to a PLL output, a CLKDIVF or a pin, and checks each PLL output against its own table of frequencies. It then takes every register input, RAM port and asynchronous control whose input cone holds a register of another clock, a pin or a PLL lock, and matches it to a synchronizer by structure and by name. It prints one row per crossing or per bus, with the source and destination registers as the routed netlist names them, and exits 1 on a row over its bound, on a crossing that matches no synchronizer, on a missing file and on anything in either file that it does not parse. On the development run it takes 36 s and 0.9 GB.

A synchronizer's first stage must take exactly one source with no logic between, and must drive exactly one flop of its own clock. A Gray pointer bit must come from the Gray counter of its own FIFO. Synthesis keeps one flop for the top bit of a Gray counter and of its binary counter, because the two are equal, so one bit of a bus may come from the binary counter. Pins and PLL locks need three flops before any logic. Two bits of one register may not pass level synchronizers side by side, because they can arrive in different cycles.

Bounds
~~~~~~

==============================  ============================================================  ====================================
Kind                            Routed figure                                                 Bound
==============================  ============================================================  ====================================
Gray pointer                    spread of the delays over the bits of one pointer bus         one period of the faster clock
Two-flop, three-flop or toggle  delay from the first flop to the second, with setup           one period of the destination clock
Held data                       delay of the data into its capture register, with setup       held cycles of the destination clock
LUT RAM storage                 delay from the RAM output to the read register, with setup    three read cycles
Block RAM storage               none, the crossing is inside the DP16KD                       the FIFO protocol
Reset synchronizer              delay of the assertion                                        none, assertion is asynchronous
Asynchronous reset release      delay from the domain's reset flop to each reset pin          one period of the flop's clock
Edge clock start                delay from the state flops to STOP, RST or the gearbox reset  eight ``core_clk`` cycles
==============================  ============================================================  ====================================

Every delay is the slow-corner figure of the SDF, from the source clock pin to the destination pin. The setup is taken as the larger of the two values of each SDF timing check, because the order in which nextpnr writes them is not documented, so a figure can be up to about 0.23 ns high. The held cycles come from the RTL:

- ``mac_receiver`` copies the classification maps under a request toggle. The core side loads ``map_snapshot`` and flips the request on one edge. The request passes two ``rx_clk`` flops and ``map_copy`` loads on the next edge, so the snapshot has been stable for at least two ``rx_clk`` cycles (16 ns). It changes only after the acknowledge has come back through two ``core_clk`` flops.
- In ``async_fifo`` a word and its Gray write pointer change on the same write edge. The read side needs two edges in the synchronizer and one in the registered decode before it can fetch, so a LUT RAM word is read at least three read cycles after its write.
- In ``async_fifo`` with block RAM the write completes on its own edge, three read cycles or more before the read. ``frame_fifo`` writes through one register, so a committed word lands one write cycle after the commit, while the reader needs two synchronizer edges, the decode, the available flag and its start before the fetch, four read cycles in all. With a 13.3 ns writer and an 8 ns reader (transmit) that is 32 ns against 13.3 ns, and with an 8 ns writer and a 13.3 ns reader (receive) 53 ns against 8 ns.

nextpnr does not time the release of an asynchronous reset, so the script holds it to one period. The SDF gives no write-clock arc for LUT RAM, so the storage figure counts from the RAM output, and the RAM's own write time is not in it.

Committed seed
~~~~~~~~~~~~~~

``make pnr`` runs the check on its committed seed. On seed 3 of f688d6b (place-and-route record of f688d6b) it finds the same 1,099 inputs from another clock, 157 asynchronous resets, 14 edge clock controls and 22 block RAMs between two clocks, and all 167 rows are within their bounds with none unmatched. The worst figure of each kind, in ns:

=============================================  =========  =======
Kind                                           Worst      Bound
=============================================  =========  =======
Gray pointer, bit-to-bit skew                  0.65       8.00
FIFO reset handshake, settle                   2.25       13.33
Level synchronizer, settle                     2.74       13.33
Toggle, settle                                 3.83       13.33
Map data held two cycles, delay                1.92       16.00
Asynchronous reset release, delay              4.00       10.00
LUT RAM FIFO storage, delay                    0.35       40.00
Edge clock controls (STOP, RST), delay         2.63       106.67
=============================================  =========  =======

The tables below give every row of the development run, which had the same crossings.

Development run
~~~~~~~~~~~~~~~

The figures are those of the grade 8 run of 8ffaf80, seed 4, with ``--write`` and ``--sdf`` added (run record Clock crossings of 8ffaf80 on grade 8). That commit still had PLL A at the upper-right corner on one reference pin. The reference feeds only the PLLs, so the move changes no crossing, but the figures must be taken again on the next run. The check found 1,099 register and RAM inputs with a source of another clock, 152 asynchronous resets, 14 edge clock controls and 22 block RAMs between two clocks, and matched every one of them. Of its 167 rows, the three ECLKSYNCB ``STOP`` controls fail (see Faults). Delays are in ns.

The crossing FIFOs, with the skew and the largest delay of each pointer bus (``W`` is the write pointer toward the reader, ``R`` the read pointer toward the writer, ``C`` and ``D`` the committed and done frame counts of ``frame_fifo``):

===============================  ===================  ===================  =======  ====  ===========  ===========  ===========  =====  =========
FIFO                             Write clock          Read clock           Storage  Bits  W or C       R            D            Bound  Handshake
===============================  ===================  ===================  =======  ====  ===========  ===========  ===========  =====  =========
``core.control.send_fifo``       ``core_clk``         ``mdm_tx_word_clk``  LUT RAM  3     0.18 (1.39)  0.05 (1.20)               13.33  1.63
``core.control.receive_fifo``    ``mdm_rx_word_clk``  ``core_clk``         LUT RAM  3     0.01 (1.15)  0.02 (1.17)               13.33  1.59
``core.link_tx.frame_fifo``      ``core_clk``         ``mdm_tx_word_clk``  block    10    0.22 (1.36)  0.19 (1.20)               13.33  1.69
``core.link_tx.report_fifo``     ``mdm_tx_word_clk``  ``core_clk``         LUT RAM  3     0.02 (1.17)  0.03 (1.20)               13.33  2.18
``core.link_rx.frame_fifo``      ``mdm_rx_word_clk``  ``core_clk``         block    10    0.17 (1.17)  0.35 (1.36)               13.33  1.44
``core.link_rx.report_fifo``     ``mdm_rx_word_clk``  ``core_clk``         LUT RAM  3     0.03 (1.20)  0.22 (1.37)               13.33  1.33
``queues.manager.command_fifo``  ``core_clk``         ``mem_clk``          LUT RAM  3     0.16 (1.36)  0.13 (1.15)               10.00  1.82
``queues.manager.wdata_fifo``    ``core_clk``         ``mem_clk``          block    11    0.48 (1.65)  0.34 (1.35)               10.00  1.63
``queues.manager.done_fifo``     ``mem_clk``          ``core_clk``         LUT RAM  5     0.35 (1.37)  0.26 (1.40)               10.00  1.80
``queues.manager.rdata_fifo``    ``mem_clk``          ``core_clk``         block    10    0.18 (1.18)  0.43 (1.57)               10.00  1.41
``receive[0].mac.fifo``          ``eth0_rx_clk``      ``core_clk``         block    12    0.18 (1.19)  0.39 (1.40)               8.00   1.91
``receive[0].mac.report_fifo``   ``eth0_rx_clk``      ``core_clk``         LUT RAM  5     0.09 (1.23)  0.04 (1.20)               8.00   1.64
``receive[1].mac.fifo``          ``eth1_rx_clk``      ``core_clk``         block    12    0.35 (1.36)  0.38 (1.38)               8.00   1.79
``receive[1].mac.report_fifo``   ``eth1_rx_clk``      ``core_clk``         LUT RAM  5     0.15 (1.15)  0.18 (1.38)               8.00   1.76
``transmit[0].mac.fifo``         ``core_clk``         ``eth_tx_clk``       block    12    0.22 (1.36)  0.70 (1.85)  0.44 (1.44)  8.00   1.88
``transmit[0].mac.report_fifo``  ``eth_tx_clk``       ``core_clk``         LUT RAM  5     0.24 (1.41)  0.24 (1.39)               8.00   2.06
``transmit[1].mac.fifo``         ``core_clk``         ``eth_tx_clk``       block    12    0.27 (1.40)  0.68 (1.67)  0.23 (1.40)  8.00   1.95
``transmit[1].mac.report_fifo``  ``eth_tx_clk``       ``core_clk``         LUT RAM  5     0.22 (1.36)  0.40 (1.39)               8.00   1.41
===============================  ===================  ===================  =======  ====  ===========  ===========  ===========  =====  =========

In every FIFO the pointer buses run from ``wr_gray``, ``rd_gray``, ``committed_gray`` and ``done_gray`` to the first flop of ``wr_pointer_sync``, ``rd_pointer_sync``, ``committed_sync`` and ``done_sync``. The reset handshake runs from ``wr_request`` and ``wr_acknowledge`` (and their read-side twins) to ``rd_handshake_sync`` and ``wr_handshake_sync``, and the LUT RAM storage from ``distributed.memory`` to ``rd_data``. The bound is one period of the faster clock. The handshake column is the worst settling path of the FIFO's reset handshake synchronizers in either direction, each held to one period of its destination clock. The LUT RAM storage figure is 0.35 ns in every FIFO, against three read cycles (30 to 48 ns). The largest pointer skew is 0.70 ns against 8 ns.

The other crossings:

===========================================  ===================  ===================  ===============  ============  ============  =====
Crossing                                     From                 To                   Flops in series  Delay in      Settle        Bound
===========================================  ===================  ===================  ===============  ============  ============  =====
Line RCLK and RDATA, 16 ports (32 inputs)    pins                 ``core_clk``         3                0.67 to 4.10  1.33 to 2.56  13.33
SPI SCK, CS_n and MOSI                       pins                 ``core_clk``         3                1.93 to 2.38  1.41 to 2.06  13.33
MDIO input                                   pin                  ``core_clk``         4                3.48          1.98          13.33
PLL A lock (``lock_a_sync``)                 PLL A                ``core_clk``         5                6.07          1.34          13.33
PLL B lock (``lock_b_sync``, ``good_sync``)  PLL B                ``core_clk``         5, 3             3.51, 3.37    1.60, 1.33    13.33
Receive clock toggle of ``clock_monitor``    ``mdm_rx_word_clk``  ``core_clk``         2                1.14          1.84          13.33
Link activity level (b62e5ad)                ``mdm_rx_word_clk``  ``core_clk``         2                1.37          2.07          13.33
Control copy live level (b62e5ad)            ``core_clk``         ``mdm_tx_word_clk``  2                1.45          1.33          16.00
SDRAM initialized level (b62e5ad)            ``mem_clk``          ``core_clk``         2                1.15          3.82          13.33
Frame start toggle (``start_sync``)          ``mdm_rx_word_clk``  ``core_clk``         2                1.17          2.06          13.33
Map request, both MACs                       ``core_clk``         ``eth0/1_rx_clk``    2                1.20, 1.34    1.33, 1.41    8.00
Map acknowledge, both MACs                   ``eth0/1_rx_clk``    ``core_clk``         2                1.14, 1.14    1.33, 1.74    13.33
Map data, 219 bits each (held 2 cycles)      ``core_clk``         ``eth0/1_rx_clk``                     1.60, 1.65                  16.00
===========================================  ===================  ===================  ===============  ============  ============  =====

Rows marked b62e5ad come from the committed seed of the grade 8 run of b62e5ad (place-and-route record of b62e5ad), whose check passed all 168 rows. The control transmit FIFO also sends its taken pointer, the words the transmitter has taken, from ``taken_gray`` to ``taken_pointer_sync`` in ``core_clk``, three Gray bits with a skew of 0.00 ns and a largest delay of 1.15 ns against 13.33 ns on the committed seed of the grade 8 run of dd8d060, whose check passed all 169 rows (place-and-route record of dd8d060). The link's deskew level no longer crosses, because ``link_down`` does not follow it. The flops in series are counted up to the first logic. Each lock passes the three flops of ``clock_reset`` and then the two of the host's status copy, and the MDIO input passes three flops of ``sync_bits`` and a plain register. The clock monitor's toggle passes three flops, of which the last two both feed its edge detector.

Resets and edge clock controls:

========================================  ==============================  ===================  ============  ======
Crossing                                  From                            To                   Delay         Bound
========================================  ==============================  ===================  ============  ======
``startup_sync``                          ``board_reset_n``, PLL A lock   ``core_clk``         7.30          none
``core_sync``                             start-up, soft reset            ``core_clk``         3.59          none
``mem_sync``                              ``core_clk`` flops              ``mem_clk``          4.00          none
``eth_tx_sync``                           ``core_clk`` flops, PLL B lock  ``eth_tx_clk``       4.25          none
``eth0_rx_sync``, ``eth1_rx_sync``        ``core_clk`` flops              ``eth0/1_rx_clk``    1.82, 2.29    none
``mdm_tx_sync``, ``mdm_rx_sync``          ``core_clk`` flops              modem word clocks    2.59, 1.83    none
Release of 69 flops                       start-up reset                  ``core_clk``         2.60          13.33
Release of the PHY receive local resets   ``eth0/1_rx_reset``             ``eth0/1_rx_clk``    1.45, 1.48    8.00
Release of the SDRAM controller reset     ``mem_reset``                   ``mem_clk``          3.25          10.00
CLKDIVF RST, transmit and receive         one state flop                  word clock dividers  1.44, 1.48    106.67
Gearbox reset, 5 transmit and 4 receive   one state flop                  ODDRX2F and IDDRX2F  1.24 to 3.23  106.67
ECLKSYNCB STOP, 2 transmit and 1 receive  two state flops                 edge clocks          2.23 to 2.58  fails (8ffaf80)
========================================  ==============================  ===================  ============  ======

Faults
~~~~~~

Each ECLKSYNCB ``STOP`` is decoded through a LUT from two state flops of ``edge_clock_start``, because ``stop`` is STOPPED or DIVIDING and synthesis recodes the state one-hot. At the step from STOPPED to DIVIDING one input of the LUT falls while the other rises, so ``STOP`` can drop for the difference of their routed delays. The glitch reaches the edge clock at the moment the divider leaves reset, which is what the sequence is there to avoid. The divider and gearbox resets come straight from one flop and are clean. The proposed fix is to make ``stop`` a flop of its own in ``edge_clock_start``, set on entry to STOPPED and cleared on entry to RUNNING or WAIT_SOURCE, so that each ECLKSYNCB is driven by one flop. The check fails on the three controls until then.

The fault was fixed in fd7b3f4: ``stop`` and the divider reset come from flip-flops of their own, and the check passes the three rows on every run since (design review DR-35).

Paths inside one clock
----------------------

nextpnr holds every path inside one clock to one period, and the flow gives it no multicycle or false path, so no path inside a clock relies on more than one cycle. We looked for the usual candidates:

- Held handshake data: only the map copy of each MAC, which crosses clocks and is checked above.
- Registers written rarely and read in another domain: none. The check shows for the whole netlist that no register reaches another clock except through the synchronizers listed above.
- Counters sampled on a strobe (``SNAPSHOT``, the seconds and frame counters): all stay in ``core_clk`` and are timed as single-cycle paths.
- Asynchronous reset release, which nextpnr does not time: checked by the script as above.
- Distributed RAM written and read in the same clock: the SDF has no arc from the write clock to the read output, so nothing here shows that a read in the cycle after a write to the same address is timed. This covers 312 LUT RAMs of 16 x 4 in ``core_clk`` (framers, demapper tables, mapper output memory, filter engine state, queue manager ring pointers and release list, queue counters), 12 in ``mdm_rx_word_clk`` (lane deskew queues) and 6 in ``mem_clk`` (SDRAM controller queues). Whether each of them can read an address in the cycle after writing it has not been checked.

Limits
------

- ``make pnr`` checks the committed seed only; the other seeds' routed netlists and SDF are written but not checked.
- Names tell a synchronizer's kind, so a synchronizer under a new name is reported as unsynchronized until the script learns it. The structure is checked apart from the names.
- The Gray skew bound leaves out the insertion delays of the two clock networks, which are small against it.
- Minimum delays are not part of this check; hold is computed by ``flow/hold_check.py`` (note Hold timing).

