Netlist smoke and four-state tests
==================================

The top-level smoke case (``tests/top_smoke/``) also runs on the netlist that ``synth_ecp5`` gives for the whole design, and a four-state check watches every output pin of ``downpour_top`` for unknown values, on the RTL and on the netlist. ``tests/netlist/run.sh`` runs both in Icarus, and ``make netlist-smoke`` calls it. Build products go to ``build/netlist/``.

Netlist
-------

The script synthesizes with the command of ``flow/pnr.sh``: ``read_slang`` of ``flow/design_files.txt``, then ``synth_ecp5 -nowidelut -top downpour_top``, and writes the result with ``write_verilog -noattr``. ``flow/stage.sh`` keeps the netlist while no source has changed. The netlist is flat, so the testbench sees only the ports of ``downpour_top``.

Every cell that the Yosys ECP5 library can simulate takes that model. The library gives the clock and DDR cells only as blackboxes (``cells_bb.v``), so our own models in ``tests/models/ecp5/`` stand in for those, as they do in the RTL run. ``synth_ecp5`` maps no I/O buffer for the MDIO and MISO tristates, which stay as generic Yosys buffers and take the model in ``simcells.v``.

.. list-table:: Cells of the netlist
   :header-rows: 1

   * - Cell
     - Count
     - Simulation model
   * - ``LUT4``
     - 30,527
     - Yosys ``cells_sim.v``
   * - ``TRELLIS_FF``
     - 25,579
     - Yosys ``cells_sim.v``
   * - ``CCU2C``
     - 4,762
     - Yosys ``cells_sim.v``
   * - ``TRELLIS_DPR16X4``
     - 290
     - Yosys ``cells_sim.v``
   * - ``DP16KD``
     - 122
     - Yosys ``cells_sim.v``
   * - ``TRELLIS_IO``
     - 32
     - Yosys ``cells_sim.v``
   * - ``$_TBUF_``
     - 2
     - Yosys ``simcells.v``
   * - ``DELAYG``
     - 14
     - ours
   * - ``ODDRX1F``
     - 13
     - ours
   * - ``IDDRX1F``
     - 10
     - ours
   * - ``ODDRX2F``
     - 5
     - ours
   * - ``IDDRX2F``
     - 4
     - ours
   * - ``ECLKSYNCB``
     - 3
     - ours
   * - ``EHXPLLL``
     - 2
     - ours
   * - ``CLKDIVF``
     - 2
     - ours

The counts are those of commit b62e5ad. Every flip-flop of the Yosys model starts at its set or reset value, as the device does after configuration.

Netlist mode of the smoke bench
-------------------------------

The RTL mode of ``top_smoke_tb`` probes clocks and resets inside the design by name, and forces the soft reset register. With ``NETLIST`` defined the bench keeps its board, clocks and pin checks and replaces everything else with what can be seen at the pins. The host reaches the design through our SPI host model (``tests/models/tb_spi_host.sv``) at 10 MHz. The RTL mode is unchanged.

.. list-table:: Checks of the two modes
   :header-rows: 1

   * - Check
     - RTL mode
     - Netlist mode
   * - Clocks
     - 12 clocks, 8 of them inside the design
     - ``sdram_clk`` 10 ns and 5.208 ns after ``ref_clk``, ``mdm_tx_clk`` 8 ns and 2.0 ns after it, ``eth0_txc`` and ``eth1_txc`` 8 ns
   * - Power-up
     - every domain's reset released after its PLL lock, core first
     - ``ID`` and ``SYSTEM_STATUS`` read over SPI, both PLLs locked and the forwarded clock present
   * - Domain resets
     - each domain through a forced ``soft_reset``
     - ``DOMAIN_RESET`` written 0x7E (CKE low until it is cleared), then 0x01 (a CKE pulse, then ``ID`` readable and ``DOMAIN_RESET`` clear)
   * - Forwarded clock loss
     - loss declared between 2.0 and 2.2 us, and only ``mdm_rx`` reset
     - ``SYSTEM_STATUS`` bit 2 set with the clock stopped for 2.2 us, and clear 2 us after it returns
   * - Board reset mid-run
     - every reset asserted, then the release order
     - CKE low, SDRAM deselected and every circuit in AIS, ``ID`` readable 3 us after the release
   * - Pin levels
     - AIS on every circuit, SDRAM data released, RGMII idle, MISO released with CS_n high, no interrupt, MDIO idle
     - the same levels, with unknown values left to the four-state check

``mem_clk`` and the modem bit clock run in phase with ``ref_clk`` in our PLL model, which fixes the phase of both clock pins against ``ref_clk``. A core reset is stretched to 16 ``core_clk`` cycles, so its CKE pulse can be over before the SPI write returns, and the bench records the last falling edge of CKE instead of sampling it.

The run ``pins`` builds the netlist mode on the RTL. Its pass separates a fault of the netlist from one of the bench.

Four-state check
----------------

``tests/netlist/four_state_check.sv`` is a second top module beside ``top_smoke_tb``. It reads every output pin of ``downpour_top`` from the bench by hierarchical name, so it serves both modes without touching the RTL mode. It is armed 3 us after ``board_reset_n`` rises and disarmed while it is low. In the RTL run both PLLs lock 0.62 us after the release (the model counts 64 reference cycles from time zero) and the last domains (``mdm_tx``, ``mdm_rx``) leave reset 1.11 us after it, which leaves 1.9 us of margin. The soft resets and the clock loss fall inside the armed time.

Every pin is judged 1 ps after any pin changes, and every 10 ns besides. The 1 ps delay keeps zero-delay glitches inside one time step out of the count. The script counts the output and inout bits in the netlist's port list and fails unless they are the 112 that the check names.

=======================================================  ====  ===============
Pins                                                     Bits  Allowed
=======================================================  ====  ===============
``line_tclk``, ``line_tdata``                            32    0, 1
SDRAM clock, command, address, bank and ``dqm``           25    0, 1
RGMII transmit, PHY resets, ``eth_mdc``                  15    0, 1
``mdm_tx_clk``, ``mdm_tx_lane``, ``host_irq_n``          6     0, 1
``sdram_dq``                                             32    0, 1, z
``eth_mdio``                                             1     0, 1, z
``host_miso``                                            1     0, 1, z
=======================================================  ====  ===============

Three tristate pins may float, and only as z:

- ``sdram_dq`` is driven only while the controller writes. The smoke case has no Ethernet traffic, so it floats for the whole run.
- ``eth_mdio`` is driven only while the device sends on MDIO, and floats otherwise, as an MDIO line does between transactions.
- ``host_miso`` is released while CS_n is high.

Results
-------

``tests/netlist/run.sh`` takes the runs ``rtl``, ``planted``, ``pins`` and ``netlist``, all four by default, and ends with ``N passed, M failed``.

.. list-table:: Runs of b62e5ad, one core each, beside place and route and CI on the same machine
   :header-rows: 1

   * - Run
     - What
     - Time
     - Result
   * - ``rtl``
     - RTL mode and the four-state check
     - 12 s
     - smoke passes at 16,350 ns, 7,826 checks of 112 pins from 5,000 ns without an unknown value
   * - ``planted``
     - as ``rtl``, with ``host_irq_n`` forced to x for 100 ns at 10 us
     - 29 s
     - caught, unknown values on ``host_irq_n`` reported from 10,000 ns
   * - ``pins``
     - netlist mode on the RTL
     - 178 s
     - smoke passes at 84,250 ns, 60,442 checks without an unknown value
   * - ``netlist``
     - netlist mode on the netlist
     - synthesis 271 s, Icarus compile 411 s, simulation 276 s
     - smoke passes at 84,250 ns, 60,444 checks without an unknown value

The whole script took about 20 minutes of wall time (``make netlist-smoke`` from a clean archive of b62e5ad). At dd8d060 every run passed with the same checks and times of the smoke case, and the script took 51 minutes beside place and route and the framer long run (run record Netlist smoke test at dd8d060). At 1839086 every run passed again with the same checks, in about 38 minutes beside both place-and-route targets (run record Netlist smoke test at 1839086). At ccc846c, on a machine loaded about twice over, the same script took 80 minutes, and its Icarus compile took up to 1.9 GB of memory and the simulation 1 GB.

The netlist run does not fit in CI, whose landings aim at 20 minutes in all, and we suggest it for ``make long`` and the release runs. The ``rtl`` and ``planted`` runs take under a minute together and can join the CI ``smoke`` stage.

Seen to fail
------------

- The ``planted`` run forces ``host_irq_n`` to x for 100 ns and passes only when the four-state check names that pin and fails. The smoke bench's own interrupt check fails with it.
- A copy of the register bank with ``ID`` 0x444E5055 fails the ``pins`` run at each of its three ``ID`` reads.
- The port count gives 111 on a copy of the netlist header with ``host_irq_n`` turned into a wire, against the 112 expected.
- The first netlist run failed the core reset check, because the bench sampled CKE after the write returned and the 16-cycle pulse was already over. The ``pins`` run failed the same way on the RTL, which showed it to be the bench. The bench now records the falling edge.

Not covered
-----------

- The simulation has no delays, so the netlist run checks function after synthesis and says nothing of timing.
- Our models of the PLL, clock and DDR cells are the same in both runs, so a difference between them and the device is not seen.
- The smoke case carries no traffic. Lines, RGMII receive and modem lanes are idle or constant, so the netlist run covers clocking, resets, the SPI path and the register bank, and not the data paths.
- Internal reset order and the domain of each soft reset are checked on the RTL only.
- The four-state check covers outputs only. Inputs are driven by the bench and are never unknown after the first nanosecond.
