Line coverage
=============

We measure line coverage of ``rtl/`` with Verilator's ``--coverage-line`` on every Verilator
testbench that CI runs. The release asks for 90% of the lines.

=================  ===========================================  ==========================
Stage              Command                                      CI target
=================  ===========================================  ==========================
``units``          ``tests/run.sh units``                       ``units``
``top``            ``tests/run.sh top``                         ``top``
``host``           ``tests/host/run.sh``                        ``host``
``host_counters``  ``tests/host_counters/run.sh``               ``host``
``recovery``       ``make -C tests/recovery coverage-short``    ``recovery`` (``short``)
``sdram``          ``tests/sdram/run.sh``                       ``sdram-tests``
``queue``          ``tests/queue/run.sh``                       ``queue-tests``
``queue_bringup``  ``tests/queue_bringup/run.sh``               ``queue-tests``
``queue_review``   ``tests/queue_review/run.sh``                ``queue-tests``
``framer``         ``tests/framer/run.sh``                      ``framer-tests``
``eth``            ``tests/eth/run.sh``                         ``eth-tests``
=================  ===========================================  ==========================

``tests/coverage.sh [COMMIT]`` rebuilds the figure from a commit (``HEAD`` by default). It unpacks
the commit into ``build/coverage/tree`` and runs every stage there, side by side. Each runner
then builds from the unpacked sources and writes its products under the copy's own ``build/``,
so nothing is shared with work in progress. ``QUEUE_RTL`` and ``QUEUE_OUT`` are cleared, and the
queue review stage runs without ``--commit``, so both take the unpacked RTL.

A wrapper in front of ``verilator`` adds ``--coverage-line`` to every ``--binary`` build, including
those that name their program with ``-o`` (the queue bring-up bench). It replaces the program with
a script that gives each run its own data file, because the host tests run one program many
times at once. The script also ignores SIGTERM, because a program stopped by its runner's time
limit writes no data, and the coverage build runs several times slower than the plain one on a
loaded machine. A run past its limit is still reported as timed out by its runner, and
``STAGE_LIMIT`` (4 hours by default) ends a stage that hangs with SIGKILL, losing the data of its
runs in progress. The recovery stage uses its own ``coverage-short`` target. ``verilator_coverage``
merges every data file into one lcov file, and ``tests/coverage_report.py`` gives the lines and
hits per file and per folder, lists every line without a hit in ``build/coverage/uncovered.txt``,
and fails below 90% or when a file of ``rtl/`` with an ``always`` block has no data, since no bench
then compiled it. A failing bench still gives its data, and the script then fails at the end.

The report was seen failing on data from ``tb_codec`` alone and on the data of three MAC bench
runs alone (every other file without data, exit status 1). A wrapped program stopped by ``timeout 3`` ran on to its end in 34 s, exited
with 124 and wrote its data file, where the same program without the wrapper's trap was killed at
3 s and wrote none.

A line here is a line that Verilator gives a coverage point, which is every line of a statement
block that can execute. Declarations, comments and lines of pure wiring have no point, so a file
of instances and ports alone (``host_unit.sv``, the PHY and pad wrappers) shows no data at all.
Verilator 5.046 counts no hit on many lines inside function bodies, as the recovery test plan
found. Every case arm in a function shows 0, and so does the whole body of some functions
(``modulo``, ``is_drop``), even where the function runs in every cycle, while the ``if`` lines of
others are counted. The entries below marked "function lines show no hit" are of this kind, and
no other measure of them was taken.

Result
------

The latest run, at 616d97c with the Ethernet core and two-image Ethernet benches in CI, hits 4,060 of 4,172 lines, 97.3%, and its 112 uncovered lines are read in the coverage record of 616d97c. The figures below are from commit 969b86d, the head of the branch when the first run started. Every
file of ``rtl/`` with an ``always`` block has data, and 3,983 of 4,096 lines are hit, 97.2%. The
release figure of 90% is met, for the whole RTL and for every unit, the lowest unit being
``host/`` at 91.9%. The lowest file is ``top/ethernet_core.sv`` at 70.0%, 7 of its 10 lines.

One bench failed in the run, ``reset_read_core_alone`` of the queue review stage, so
``tests/coverage.sh`` ended with a failure. Its core reset was requested during a read burst at
579.3 us, and the run shows the controller taking words from the emptied write-data FIFO, the
fault that the test plan lists for ``reset_write_core_alone``. A plain build of the same test,
run from the working tree shortly before, passed with its reset requested at 540.4 us. The
coverage build thus lands the reset at another moment of the traffic, and why was not traced.
The listed misses failed as listed (``link_loop``, ``top_far_reset``, ``reset_write_core_alone``
and ``ready``), and every other bench passed. The data of all of them is in the figure.

The folders of ``rtl/`` are the units. The Ethernet frame paths are measured on the MAC, SDRAM
and queue benches alone, because the CI top-level bench ties both RGMII receive clocks low (see
``top/ethernet_core.sv`` below). There the queue unit only sends and delineates idles.

================================  =====  =====  ======
File                              Lines    Hit   Cover
================================  =====  =====  ======
``circuit/circuit_ram.sv``            4      4  100.0%
``circuit/demapper.sv``             286    283   99.0%
``circuit/line_ingress.sv``          57     57  100.0%
``circuit/mapper.sv``               156    154   98.7%
``circuit/profile_table.sv``         85     77   90.6%
``circuit/run_walker.sv``            48     48  100.0%
``common/async_fifo.sv``             47     47  100.0%
``common/dec8b10b.sv``               30     30  100.0%
``common/enc8b10b.sv``                7      7  100.0%
``common/stream_register.sv``        15     15  100.0%
``common/sync_bits.sv``               6      6  100.0%
``common/toggle_sync.sv``             6      6  100.0%
``eth/frame_fifo.sv``                85     84   98.8%
``eth/mac_receiver.sv``             135    126   93.3%
``eth/mac_transmitter.sv``           92     91   98.9%
``eth/mdio_master.sv``               33     33  100.0%
``framer/framer_bank.sv``            84     84  100.0%
``framer/framer_decode.sv``          89     89  100.0%
``framer/framer_hunter.sv``          26     26  100.0%
``framer/framer_monitor.sv``        222    220   99.1%
``host/counter_merge.sv``            23     23  100.0%
``host/event_collector.sv``          12     12  100.0%
``host/list_guard.sv``               95     90   94.7%
``host/list_shadow.sv``              15     15  100.0%
``host/profile_handshake.sv``       164    156   95.1%
``host/register_bank.sv``           255    219   85.9%
``host/spi_slave.sv``                43     43  100.0%
``link/link_control.sv``             63     63  100.0%
``link/link_lane_rx.sv``             74     74  100.0%
``link/mdm_link_rx.sv``             170    168   98.8%
``link/mdm_link_tx.sv``              92     89   96.7%
``queue/gfp_delineator.sv``         218    218  100.0%
``queue/gfp_encapsulator.sv``        62     62  100.0%
``queue/prefetch_fifo.sv``           72     67   93.1%
``queue/queue_counters.sv``          27     27  100.0%
``queue/queue_manager.sv``          130    130  100.0%
``queue/queue_unit.sv``              22     10   45.5%
``queue/sdram_controller.sv``       292    292  100.0%
``recovery/elastic_buffer.sv``       81     81  100.0%
``recovery/filter_engine.sv``       278    267   96.0%
``recovery/frame_tracker.sv``       239    239  100.0%
``recovery/nco.sv``                  14     14  100.0%
``recovery/read_history.sv``         17     17  100.0%
``recovery/recovery_channel.sv``     20     20  100.0%
``top/circuit_core.sv``              23     21   91.3%
``top/clock_monitor.sv``             16     16  100.0%
``top/clock_reset.sv``               20     20  100.0%
``top/downpour_top.sv``               2      2  100.0%
``top/edge_clock_start.sv``          30     30  100.0%
``top/ethernet_core.sv``             10      7   70.0%
``top/reset_sync.sv``                 4      4  100.0%
================================  =====  =====  ======

==============  =====  =====  ======
Unit            Lines    Hit   Cover
==============  =====  =====  ======
``circuit/``      636    623   98.0%
``common/``       111    111  100.0%
``eth/``          345    334   96.8%
``framer/``       421    419   99.5%
``host/``         607    558   91.9%
``link/``         399    394   98.7%
``queue/``        823    806   97.9%
``recovery/``     649    638   98.3%
``top/``          105    100   95.2%
total           4,096  3,983   97.2%
==============  =====  =====  ======

Files without line points, which hold only packages, cell instances and wiring: ``common/downpour_pkg.sv``, ``eth/eth_pkg.sv``, ``framer/framer_pkg.sv``, ``host/host_unit.sv``, ``queue/queue_pkg.sv``, ``recovery/recovery_pkg.sv``, ``top/mdm_rx_phy.sv``, ``top/mdm_tx_phy.sv``, ``top/rgmii_pads.sv``, ``top/sdram_pads.sv``.

Uncovered lines
---------------

Every line without a hit was read. They fall into five groups: lines of functions that the tool
does not count; functions that run only at elaboration; default arms that no state encoding reaches; limits that the CI runs are too
short to reach (the seconds counter); and paths of the design that no bench drives, marked as a
gap. Each gap is a test to add.

- ``circuit/demapper.sv`` lines 195, 196. A frame that reaches 2,047 words without an end. The link receiver closes every frame at 1,952 words itself, so the demapper's own limit is reached only by a source that bypasses the receiver, and no bench has one.
- ``circuit/demapper.sv`` line 671. Default arm of the write-out state. All eight encodings of the state are named, so it cannot be reached.
- ``circuit/mapper.sv`` lines 217, 218. A frame tick with the table not ready or a profile that does not exist. The table is ready 313 cycles after reset, long before the first tick, and every bench names existing profiles.
- ``circuit/profile_table.sv`` line 108. A write of ``P`` from the host. Every instance ties ``host_size_write`` low, because ``PROFILE_BYTES`` is read only in the interface, so the line cannot be reached in the design.
- ``circuit/profile_table.sv`` lines 178, 179, 180, 181. A list without an end entry in its 512 places. No bench writes such a list (gap).
- ``circuit/profile_table.sv`` lines 186, 187, 188. A host write, check or size write to the list while its check runs. No bench makes them meet (gap).
- ``eth/frame_fifo.sv`` line 165. A frame start or append while the reset handshake runs, which marks the frame refused. It needs a frame on the write side in the cycles where a reset of the other side is mirrored, and the resets of the MAC bench fall outside those cycles for both FIFOs (gap).
- ``eth/mac_receiver.sv`` lines 160 to 167. Body of the function ``class_words`` (function lines show no hit). The class drop test refuses frames of every class.
- ``eth/mac_receiver.sv`` line 351. Default arm of the read state. Three of the four encodings are named and the fourth is never entered, so it cannot be reached.
- ``eth/mac_transmitter.sv`` line 207. Default arm of the frame state. Six of the eight encodings are named and the others are never entered, so it cannot be reached.
- ``framer/framer_monitor.sv`` lines 101, 102. A window of 255 bits (E1) or 175 bits (DS1) during LOS by zeros that starts with a one but holds fewer than 32 or 22 ones, so LOS stays and a new window starts. The framer bench ends every LOS by zeros with a framed line, which always holds enough ones (gap).
- ``host/list_guard.sv`` line 148. A lock while the list is still closing, before it opened. No bench locks a list that never opened (gap).
- ``host/list_guard.sv`` lines 170, 171, 172. An unlock during the 64-frame hold after a lock. No bench unlocks a list in its hold (gap).
- ``host/list_guard.sv`` line 177. Default arm of the list state. Only an encoding that no state uses leads here, so it cannot be reached.
- ``host/profile_handshake.sv`` lines 252 to 259. An ``ACCEPT`` in time for a switch whose list became unusable after the ``CONFIRM``. The handshake then cancels and asks again. No bench makes the list unusable inside that window (gap).
- ``host/register_bank.sv`` lines 267, 268, 269. A write to ``MDIO_COMMAND``. The MAC bench drives ``mdio_master`` directly, and no CI bench writes the register (gap).
- ``host/register_bank.sv`` lines 315, 316. The seconds counter. It steps after 75,000,000 cycles, and the longest CI run is 28 ms.
- ``host/register_bank.sv`` lines 569 to 574. Case arms of the function ``circuit_value`` (function lines show no hit). The host tests read these registers.
- ``host/register_bank.sv`` lines 585 to 592 and 601 to 617. Case arms of the function ``other_value`` (function lines show no hit). The host tests read these registers.
- ``link/mdm_link_rx.sv`` line 125. Deskew with all four lanes waiting on markers of different codes. It needs one lane to reach a marker only after the others already hold the next one, and no CI bench makes the lanes settle that far apart (gap).
- ``link/mdm_link_rx.sv`` line 380. Saturation of a report sum. It needs 65,532 events while the bank holds the reports off, and no bench holds them that long (gap).
- ``link/mdm_link_tx.sv`` lines 133, 134, 135. A word without ``sof`` at the head of the transmit FIFO outside a frame. It needs the core side to write the tail of a frame after a transmit reset cut it, and no bench's source does (gap).
- ``queue/prefetch_fifo.sv`` lines 151 to 155. A frame completes in the cycle where the encapsulator starts the frame ahead of it. With the two-frame credit this needs the encapsulator, held by the mapper, to start the waiting frame exactly on the last word of the next one, and no bench lines the two up (gap).
- ``queue/queue_unit.sv`` lines 131 to 142. Body of the function ``counter_index``, which sets a parameter of the counter collector and therefore runs only at elaboration.
- ``recovery/filter_engine.sv`` lines 271, 272, 273, 274, 276. Body of the function ``modulo`` (function lines show no hit).
- ``recovery/filter_engine.sv`` line 352. Negative saturation of the integrator, which the recovery test plan judges unreachable, because the fill that would drive it re-centers the circuit first.
- ``recovery/filter_engine.sv`` lines 396 to 400. Body of the function ``nine_table``, which sets a constant and runs only at elaboration.
- ``top/circuit_core.sv`` lines 265, 266. Body of the function ``circuit_counter`` (function lines show no hit).
- ``top/ethernet_core.sv`` line 80. Release of a receive reset. The CI top-level bench ties both RXC pins low, so the receive resets never leave reset there. The receivers are measured on the MAC bench, and the Ethernet core bench and the top-level Ethernet bench, which clock them, are not CI stages (gap).
- ``top/ethernet_core.sv`` lines 175, 176. Body of the function ``is_drop`` (function lines show no hit).

Not measured
------------

- The ``mutants`` suite, the planted faults of the other runners, ``top-core``, ``top-long``, the
  framer's ``long`` and ``top`` runs, the Ethernet core bench and the top-level Ethernet bench,
  and the four-state smoke run (Icarus) are not part of the figure. The planted runs build
  faulty copies, and the others are not CI stages.
- The SDRAM part model's selftest is built by the wrapper too, but it compiles only the pad layer
  of ``rtl/``.

Run time
--------

The run took 2,865 s (48 minutes) on 15 cores at a load average of 35 to 80, with other
simulations beside it. It was started with ``STAGE_LIMIT=3300``, which no stage reached. Every stage ran side by side, and the time of a stage includes
its builds.

=================  ========  ===========================================
Stage              Time (s)  Outcome
=================  ========  ===========================================
``eth``                 524  8 passed
``sdram``               667  selftest and 5 tests passed
``host``                885  38 passed
``queue``               905  10 passed
``host_counters``     1,013  9 passed
``queue_bringup``     1,048  passed
``queue_review``      1,068  5 passed, 1 failed, 2 listed misses
``recovery``          1,129  passed
``framer``            1,344  passed
``units``             1,445  10 passed, 1 listed miss
``top``               2,855  2 passed, 1 listed miss
=================  ========  ===========================================

The ``top`` stage sets the length of the run. Each of its three ``tb_top`` builds took about 15
minutes with coverage and its cases 19 to 33 minutes. Two queue review runs
(``reset_read_core_alone`` and ``reset_write_core_alone``) ran 644 s and 650 s against their
runner's limit of 600 s. Both were reported failed on their own checks, and both wrote their
data because the wrapper ignores the runner's SIGTERM.
