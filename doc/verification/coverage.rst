Line coverage
=============

We measure line coverage of ``rtl/`` with Verilator's ``--coverage-line`` on the testbenches that
CI runs: the ``units`` and ``top`` suites of ``tests/run.sh``, ``tests/host/run.sh`` and the
recovery co-simulation's ``short`` run. The release asks for 90% of the lines.

``tests/coverage.sh [COMMIT]`` rebuilds the figure from a commit (``HEAD`` by default). It unpacks
the commit into ``build/coverage/tree``, so that its builds share nothing with work in progress,
and runs the four stages side by side. A wrapper in front of ``verilator`` adds
``--coverage-line`` to every ``--binary`` build and makes each run of the built program write its
own data file, because the host tests run one program many times at once. The recovery stage
uses its own ``coverage-short`` target. ``verilator_coverage`` merges every data file into one
lcov file, and ``tests/coverage_report.py`` gives the lines and hits per file and per folder,
lists every line without a hit in ``build/coverage/uncovered.txt``, and fails below 90% or when a
file of ``rtl/`` with an ``always`` block has no data, since no bench then compiled it. A failing
bench still gives its data, and the script then fails at the end. A run that times out is killed
before it writes its data, and its lines count as missing. The report was seen failing on data from
``tb_codec`` alone (every other file without data) and fails on the run below for the units that
no bench compiles.

A line here is a line that Verilator gives a coverage point, which is every line of a statement
block that can execute. Declarations, comments and lines of pure wiring have no point, so a file
of instances and ports alone (``host_unit.sv``, the PHY and pad wrappers) shows no data at all.
Verilator 5.046 counts no hit inside a function body, as the recovery test plan found, so the
lines of every function show 0 even where the function runs in every cycle.

Result
------

The figures below are from commit cb91eef, the first with the registered link output and the
counter reports. The total counts only the files that some bench compiles, and it passes 90%
there. The release figure is not met yet, because the Ethernet, framer and queue units have no
data at all (see Not measured), so ``tests/coverage.sh`` fails.

================================  =====  ===  ======
File                              Lines  Hit   Cover
================================  =====  ===  ======
``circuit/circuit_ram.sv``            4    4  100.0%
``circuit/demapper.sv``             286  283   99.0%
``circuit/line_ingress.sv``          57   57  100.0%
``circuit/mapper.sv``               156  154   98.7%
``circuit/profile_table.sv``         85   77   90.6%
``circuit/run_walker.sv``            48   48  100.0%
``common/async_fifo.sv``             47   47  100.0%
``common/dec8b10b.sv``               30   30  100.0%
``common/enc8b10b.sv``                7    7  100.0%
``common/sync_bits.sv``               6    6  100.0%
``common/toggle_sync.sv``             6    6  100.0%
``host/counter_merge.sv``            22   22  100.0%
``host/event_collector.sv``          12   12  100.0%
``host/list_guard.sv``               95   90   94.7%
``host/list_shadow.sv``              15   15  100.0%
``host/profile_handshake.sv``       164  156   95.1%
``host/register_bank.sv``           246  210   85.4%
``host/spi_slave.sv``                43   43  100.0%
``link/link_control.sv``             63   63  100.0%
``link/link_lane_rx.sv``             74   74  100.0%
``link/mdm_link_rx.sv``             170  168   98.8%
``link/mdm_link_tx.sv``              92   89   96.7%
``recovery/elastic_buffer.sv``       81   81  100.0%
``recovery/filter_engine.sv``       278  267   96.0%
``recovery/frame_tracker.sv``       236  236  100.0%
``recovery/nco.sv``                  14   14  100.0%
``recovery/read_history.sv``         17   17  100.0%
``recovery/recovery_channel.sv``     20   20  100.0%
``top/circuit_core.sv``              36   34   94.4%
``top/clock_monitor.sv``             16   16  100.0%
``top/clock_reset.sv``               20   20  100.0%
``top/downpour_top.sv``               2    2  100.0%
``top/edge_clock_start.sv``          30   30  100.0%
``top/reset_sync.sv``                 4    4  100.0%
``top/stubs.sv``                      4    4  100.0%
================================  =====  ===  ======

=============  =====  =====  ======
Folder         Lines    Hit   Cover
=============  =====  =====  ======
``circuit/``     636    623   98.0%
``common/``       96     96  100.0%
``host/``        597    548   91.8%
``link/``        399    394   98.7%
``recovery/``    646    635   98.3%
``top/``         112    110   98.2%
total          2,486  2,406   96.8%
=============  =====  =====  ======

Files without line points, which hold only packages, cell instances and wiring: ``common/downpour_pkg.sv``, ``eth/eth_pkg.sv``, ``framer/framer_pkg.sv``, ``host/host_unit.sv``, ``queue/queue_pkg.sv``, ``recovery/recovery_pkg.sv``, ``top/mdm_rx_phy.sv``, ``top/mdm_tx_phy.sv``, ``top/rgmii_pads.sv``, ``top/sdram_pads.sv``.

Files that no CI bench compiles: ``eth/frame_fifo.sv``, ``eth/mac_receiver.sv``, ``eth/mac_transmitter.sv``, ``eth/mdio_master.sv``, ``framer/framer_bank.sv``, ``framer/framer_decode.sv``, ``framer/framer_hunter.sv``, ``framer/framer_monitor.sv``, ``queue/bringup/queue_bench.sv``, ``queue/gfp_delineator.sv``, ``queue/gfp_encapsulator.sv``, ``queue/prefetch_fifo.sv``, ``queue/queue_counters.sv``, ``queue/queue_manager.sv``, ``queue/queue_unit.sv``, ``queue/sdram_controller.sv``.

Uncovered lines
---------------

Every line without a hit was read. They fall into four groups: bodies of functions, which the
tool never counts; default arms that no state encoding reaches; limits that the CI runs are too
short to reach (the seconds counter); and paths of the design that no bench drives, marked as a
gap. Each gap is a test to add.

- ``circuit/demapper.sv`` lines 195, 196. A frame that reaches 2,047 words without an end. The link receiver closes every frame at 1,952 words itself, so the demapper's own limit is reached only by a source that bypasses the receiver, and no bench has one.
- ``circuit/demapper.sv`` line 671. Default arm of the write-out state. All eight encodings of the state are named, so it cannot be reached.
- ``circuit/mapper.sv`` lines 217, 218. A frame tick with the table not ready or a profile that does not exist. The table is ready 313 cycles after reset, long before the first tick, and every bench names existing profiles.
- ``circuit/profile_table.sv`` line 108. A write of ``P`` from the host. Every instance ties ``host_size_write`` low, because ``PROFILE_BYTES`` is read only in the interface, so the line cannot be reached in the design.
- ``circuit/profile_table.sv`` lines 178, 179, 180, 181. A list without an end entry in its 512 places. No bench writes such a list (gap).
- ``circuit/profile_table.sv`` lines 186, 187, 188. A host write, check or size write to the list while its check runs. No bench makes them meet (gap).
- ``host/list_guard.sv`` line 148. A lock while the list is still closing, before it opened. No bench locks a list that never opened (gap).
- ``host/list_guard.sv`` lines 170, 171, 172. An unlock during the 64-frame hold after a lock. No bench unlocks a list in its hold (gap).
- ``host/list_guard.sv`` line 177. Default arm of the list state. Only an encoding that no state uses leads here, so it cannot be reached.
- ``host/profile_handshake.sv`` lines 252, 253, 254, 255, 256, 257, 258, 259. An ``ACCEPT`` in time for a switch whose list became unusable after the ``CONFIRM``. The handshake then cancels and asks again. No bench makes the list unusable inside that window (gap).
- ``host/register_bank.sv`` lines 267, 268, 269. A write to ``MDIO_COMMAND``. No CI bench drives MDIO yet (gap, for the Ethernet run).
- ``host/register_bank.sv`` lines 315, 316. The seconds counter. It steps after 75,000,000 cycles, and the longest CI run is 28 ms.
- ``host/register_bank.sv`` lines 550, 551, 552, 553, 554, 555. Body of the per-circuit read function (function lines show no hit). The host tests read these registers.
- ``host/register_bank.sv`` lines 566, 567, 568, 569, 570, 571, 572, 573. Body of the Ethernet read function (function lines show no hit).
- ``host/register_bank.sv`` lines 582, 583, 584, 585, 586, 587, 588, 589, 590, 591, 592, 593, 594, 595, 596, 597, 598. Body of the system read function (function lines show no hit). The host tests read these registers.
- ``link/mdm_link_rx.sv`` line 125. Deskew with all four lanes waiting on markers of different codes. It needs one lane to reach a marker only after the others already hold the next one, and no CI bench makes the lanes settle that far apart (gap).
- ``link/mdm_link_rx.sv`` line 380. Saturation of a report sum. It needs 65,532 events while the bank holds the reports off, and no bench holds them that long (gap).
- ``link/mdm_link_tx.sv`` lines 133, 134, 135. A word without ``sof`` at the head of the transmit FIFO outside a frame. It needs the core side to write the tail of a frame after a transmit reset cut it, and no bench's source does (gap).
- ``recovery/filter_engine.sv`` lines 271, 272, 273, 274, 276. Body of the function ``modulo`` (function lines show no hit).
- ``recovery/filter_engine.sv`` line 352. Negative saturation of the integrator, which the recovery test plan judges unreachable, because the fill that would drive it re-centers the circuit first.
- ``recovery/filter_engine.sv`` lines 396, 397, 398, 399, 400. Body of the function ``nine_table`` (function lines show no hit).
- ``top/circuit_core.sv`` lines 235, 236. Body of the function ``circuit_counter`` (function lines show no hit).

Not measured
------------

- The Ethernet, framer and queue units were not yet in ``flow/design_files.txt`` at cb91eef, and
  their own testbenches are not CI stages, so the figure has no line of them. They join the next
  run once they are wired into the top.
- ``rtl/queue/bringup/queue_bench.sv`` is a bring-up bench under ``rtl/`` and counts as a file
  without data until it moves out.
- The ``mutants`` suite, ``top-core``, ``top-long`` and the four-state smoke run (Icarus) are not
  part of the figure. The first runs faulty copies, and the others are not in CI.

The run at cb91eef did not go as the script intends, and these are the departures:

- ``tb_top`` did not build from the commit's own file list, which lacked
  ``rtl/host/event_collector.sv`` and ``rtl/host/counter_merge.sv``. For this measurement the two
  lines were added to the list in the unpacked copy and the ``top`` stage was run by hand.
- The machine ran other engineers' simulations at a load average of 30 to 70 on 15 cores, and the
  short and far reset cases of ``tb_top`` timed out at the suite's 1,800 s with coverage on. They
  were run again from the same build without a time limit. The script now raises the top
  limit to 4 hours through ``TOP_LIMIT``.
- Four host tests fail at cb91eef (``spi_collisions``, ``spi_counters``, ``spi_registers``,
  ``spi_registers_odd``), ``link_loop`` and the far reset case fail as listed in the circuit
  test plan. Their lines count all the same.

On that machine the unit stage took 32 minutes, the host stage 15 and the recovery stage 22, all
side by side. The ``tb_top`` build with coverage took 12 minutes and its cases 19 to 26 minutes
to run once nothing else timed them out. A whole run of the script therefore takes about 40
minutes on that load, which is an estimate from the stage times, since no single run went
through unattended.
