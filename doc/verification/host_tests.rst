Host unit tests
===============

The host unit testbench (``tests/host/tb_host.sv``) joins two complete host units, each with its own profile table and a frame timer that behaves as the mapper's. The header fields that each unit drives are sampled at its tick and delivered to the other unit's far header ports some cycles later, so the run-list protection is exercised between two RTL ends. The near end is the unit under test. Its modem, its SPI master and the checks were written from the specification, the interface note and the notes of the Murphi models, and only the ports and their timing were taken from the host unit's own notes.

``tests/host/run.sh`` builds the bench once with Verilator and runs every test and scenario in parallel. ``tests/host/run.sh planted`` builds a copy of the unit with each planted fault and checks that its test fails. Build products go to ``build/tests_host/``.

Bench
-----

- The SPI master puts every rising SCK edge at a chosen phase of ``core_clk``. The default phase is 0.05 ns after a clock edge, so the synchronizer's first flop just misses the edge and the unit detects it as late as it can (40 ns), which is the slowest phase the interface allows. At 10 MHz every second edge has that phase, and ``spi_registers_odd`` moves the other half of the edges there. MISO reaches the master through 44 ns of output path and is sampled 2 ns before the edge, which is 46 ns of the 47 ns that the interface leaves. CS_n falls half an SCK period before the first edge, because the interface gives no figure for it.
- The pin is driven only while ``spi_miso_enable`` is high and CS_n is low, as at the top level. A read bit taken from an undriven pin fails, and ``spi_miso_enable`` must be low from the fifth ``core_clk`` edge after CS_n rises.
- The modem model follows the rules of the handshake model. It answers a ``CONFIRM`` after a set delay, drops an answer it has not sent once its ``N`` has passed or ``CANCEL(N)`` has arrived, commits only on a readable header that announces the switch it accepted, and moves its radio only at that frame. The words it takes and gives are logged with their cycle and the frame of the next header.
- A rule monitor on each end checks every header and word against the handshake rules (below). A far-end view checks that one pending switch is never announced twice with different values. A list check fails when either end writes a list that is in use, or sends a frame in a profile whose list is invalid, open or different at the two ends.
- Register accesses and SPI transfers each run in one process that tests hand requests to, because Verilator copies a task into every call site. Each test is a process of its own for the same reason.
- Three probes of the unit are read, only to find cycles: the register bus write strobe and address (to place a collision in the cycle of a write), and the list open mask (to time an unlock to the cycle).

The rules checked in every test are:

- ``CONFIRM(p, N)`` has ``N`` = next header frame + 32, and none is sent while another switch is open (confirmed and not cancelled, refused or taken effect).
- No ``CONFIRM`` into a profile that is unusable or mismatched at either end.
- A header announces only the open switch, only after its ``ACCEPT`` arrived, and first no later than frame ``N`` - 16. Every header from the first announcement to ``N`` - 1 announces the same switch, and ``CUR`` changes only at the ``N`` of such a switch.
- ``CANCEL(N)`` only for an open ``N`` that was never announced.
- ``UACK`` bit ``p`` only while the far end marks ``p`` unusable, and never with a switch into ``p`` open.
- The radio profile equals the profile of every frame, and the modem never receives ``CONFIRM`` while it still holds an answer or an accepted switch.

Model scenarios
---------------

Each file in ``tests/cases/handshake/`` is read line by line. A line that does not parse, a step number out of order, an event without a mapping, or a file without its ``end`` fails the run. The model's names map onto the bench as follows.

.. list-table:: Model names in the bench
   :header-rows: 1

   * - Model
     - Bench
   * - ``current``
     - ``cur_profile`` and ``CUR`` of the sampled header
   * - ``phase`` ANNOUNCED
     - ``ann`` of the sampled header
   * - ``to_modem``
     - the word taken on ``ctl_tx_valid`` and ``ctl_tx_ready``
   * - ``to_fpga``
     - the word the modem model drives on ``ctl_rx_*``
   * - ``acknowledge_reaches_fpga``
     - ``ctl_tx_ready`` rises again
   * - ``acknowledge_reaches_modem``
     - nothing, because the link layer acknowledges the modem's words
   * - ``start_switch``, ``send_cancel``
     - the unit's own ``CONFIRM`` or ``CANCEL``, awaited for a frame
   * - ``host_forces_profile``
     - SPI write of ``PROFILE_FORCE`` with bit 8 set
   * - ``frame``
     - ticks of the near end, with ``local_bad`` hiding the header from the modem and ``far_bad`` losing it toward the far end
   * - ``radio``, ``accepted``, ``committed``
     - the modem model
   * - ``a``, ``b`` (run lists)
     - the near and far units, with ``lose_to_b`` and ``lose_to_a`` losing headers
   * - ``host_asks_to_rewrite_list_1``
     - SPI write of ``LIST_CONTROL`` with bit 8 set
   * - ``list_1_unlocked``
     - a write that must be refused, then the unit may open list 1 only by its own rule
   * - ``host_locks_list_1``
     - SPI write of ``LIST_CONTROL`` with bit 9 set

The handshake model counts 3, 2, 1 and 0 frames to ``N``. These become 32, 16, 15 and 0 frames, so every model frame crosses the same rule in the unit: the lead, the last frame in which ``ACCEPT`` is taken, the first late frame and the switch. A model frame without an open switch is one frame. The environment follows the new rules throughout, so the runs with an old rule replay the events that broke the old design and check that the unit does not reproduce the failure. Non-frame steps must finish within the frame that follows a frame step, or the run fails.

In the run-list scenarios a model frame is one frame, a frame with the hold timer running is 22 frames (the 64-frame hold over the model's three), the frame that ends a hold lasts until the unit clears its ``UNU`` bit, and a frame in which an end learns that the other end's list is usable lasts until that header has arrived. Near headers take three frames to reach the far end, which widens the window in which a stale acknowledge can arrive. The unit's rule for opening a list is checked against a count of far headers with ``UACK`` set since the mark, kept by the bench.

After the last step the modem runs freely for 96 frames and the outcome that the models' test plan names is checked:

=========================================  ===================================================================
Scenario                                   Checked
=========================================  ===================================================================
``old_rule_accept_lost``                   ``CANCEL(N)`` sent, no step at the abandoned ``N``, radio unchanged, one later step
``answer_outlives_cancel``                 an ``ACCEPT`` for the abandoned ``N`` sent after the new ``CONFIRM`` changes nothing, one step
``announcements_lost_on_modem_link``       16 lost announcing headers: the unit still switches at ``N`` and the radio misses the step, as the model found (the link's loss-of-frame rule closes this at the top level)
the same with ``+bad_run=15``              15 lost headers, within the link's limit: the radio follows
``runlist_old_rule``                       the far end's write to the pending list is refused, its list 1 is unchanged and never open while in use
``runlist_stale_echo``                     the far end's second unlock does not open the list from the stale acknowledge while the near end steps into it
``runlist_stale_report``                   the step into the rewritten list is refused, and allowed only once the far end holds the same list and both ends report a match
=========================================  ===================================================================

Tests
-----

Frames last 9,375 cycles in the SPI and handshake tests. The run-list tests and the scenarios use 3,000 cycles, because the unit counts frames and every SPI access of a step still fits.

==========================  ===========================================================================================
Test                        Covers
==========================  ===========================================================================================
``spi_registers``           read-only constants and ladder, RO writes ignored, RW, WO, INT_ENABLE width, profile and list registers at rest, ``LIST_CRC`` of the default lists against our own CRC, ``RUN_ENTRY`` defaults, every per-circuit register (status bits 5 to 7 driven and expected 0), the circuit mode rule, class thresholds, port classes, unused addresses, ``int_n``
``spi_registers_odd``       the same with the other half of the SCK edges at the slowest phase
``spi_autoincrement``       bursts of 8 and 80 words, burst writes of 8 and 16 words
``spi_random``              40 writes and reads at random phases and SCK periods of 100 to 120 ns (seed 7)
``spi_counters``            all 512 counters of the window, fed by increments on the seven streams, read 0 before and their values after ``SNAPSHOT``, the copy held while increments go on, and a 32-bit wrap after 65,537 increments of 0xFFFF
``spi_collisions``          an increment taken and an alarm event in each of nine cycles around a ``SNAPSHOT`` and a W1C write: the increment taken in the write's own cycle or before is in the copy, later ones are not, and the event of the W1C's own cycle keeps the status bit
``spi_cut``                 writes cut in the command, in the first word and in the third word of a burst, a read cut in its data, MISO release
``spi_domain_reset``        ``DOMAIN_RESET`` bits on the outputs, bit 0 resetting the bank and clearing itself
``spi_core_reset``          a write cut by a core reset is lost, a write and a read inside the reset do nothing and get no MISO, accesses from the first cycle after the reset
``meet_enable_event``       ``INT_ENABLE`` set or cleared within three cycles before to five after an alarm event: ``int_n`` falls two cycles after the later of the two, and every event is kept
``meet_mdio_busy``          a second ``MDIO_COMMAND`` while the master is busy, also in the cycle its end is seen, is ignored whole; the next cycle takes it
``meet_step_open_list``     a list opened and written during a step into another profile: the step lands at ``N``, the list stays open and takes its writes, and a step into that list is refused
``hs_normal``               ``REQUEST``, ``CONFIRM(N = frame + 32)``, ``ACCEPT``, 16 announcing headers, the switch at ``N``, ``PROFILE_STATUS``, ``STEPS``, step interrupt, the far end's receive profile
``hs_accept_deadline``      ``ACCEPT`` in the last cycle before the tick of ``N`` - 16 is taken and frame ``N`` - 16 announces
``hs_accept_tick``          ``ACCEPT`` in the tick cycle of ``N`` - 16 is late: ``CANCEL(N)``, a new ``N``, no announcement of the old one
``hs_accept_late``          the same with ``ACCEPT`` in the middle of frame ``N`` - 16
``hs_second_request``       requests during a confirmed and an announced switch wait, and the latest wins
``hs_force_and_request``    a modem ``REQUEST`` in the cycle the ``PROFILE_FORCE`` write reaches the register bus: the force first
``hs_force_then_request``   the same with the request one cycle later
``hs_two_forces``           two forces while a switch is pending: the latest is used, ``PROFILE_FORCE`` bit 8
``hs_refused``              refusals for far ``UNU``, far ``MISM``, a far CRC that differs, a local unlock, and a host force (interrupt only)
``hs_modem_reject``         the modem's ``REJECT(N)`` ends the switch without announcement, a later request succeeds
``hs_link_down``            no ``CONFIRM`` while the modem reports its link down, link interrupt, ``LINK`` bit
``hs_core_reset``           a core reset mid-countdown returns to profile 0 without announcement, and a ``REQUEST`` in the first cycle after it is answered (refused, because the lists are still being checked)
``list_protected_write``    writes to the active list and to locked lists at either end: ignored, ``LIST_CHECK`` bit 31, table interrupt, ``int_n``
``list_unlock``             mark, refused step and write, far ``UACK``, open after 32 acknowledging headers, write, lock, check, 64 frames of ``UNU``, mismatch at both ends, mismatch interrupt, steps refused at both ends
``list_bad_lock``           a list that fails its check stays unusable, with bit 31 and the table interrupt
``list_echo_break``         a far header without ``UACK`` after 20 with it restarts the count of 32
==========================  ===========================================================================================

The three ``meet_`` tests also run once each with ``+wrong_expectation``, which plants a wrong expected outcome, and the runner requires those runs to fail.

Results
-------

The first run of ``tests/host/run.sh``, on the unit at commit 7f239ec, gave 32 passed and 6 failed in 2 minutes 16 seconds (55 to 65 s of build, the longest run 42 s, on 15 cores). Every failure was a difference between the unit and the documents. The unit was then fixed at each cause (commit 92e0f17), and the same run gives 38 passed and 0 failed, with all 17 planted faults still caught. The table keeps the misses as they were found.

.. list-table:: Misses found by the first run, fixed in commit 92e0f17
   :header-rows: 1

   * - Test
     - Miss
   * - ``spi_registers``, ``spi_registers_odd``
     - ``PROFILE_BYTES`` is decoded at 0x0018, not at the interface's 0x0030 + ``p``. Cycle 2,423: 0x0030 reads 0, expected 0x00001E80.
   * - ``spi_registers``
     - ``CIRCUIT_STATUS`` passes bits 5 to 7 of ``circuit_status`` through, which the interface says read as 0. Cycle 107,105: 0x0120 reads 0x0000049A, expected 0x0000041A.
   * - ``hs_second_request``, ``hs_two_forces``, ``hs_force_then_request``, ``hs_force_and_request``
     - The unit returns to idle at the tick that starts ``N`` - 1 and confirms a waiting request in frame ``N`` - 1, before the switch has taken effect. Cycle 300,012: ``CONFIRM(5, 64)``, two cycles after the tick of frame 31, with the switch at 32 still ahead. Expected no ``CONFIRM`` before the tick of frame 32 (cycle 309,385). The modem then receives a ``CONFIRM`` while it holds its accepted switch (cycle 300,052), which the handshake model forbids. The radio errors that follow are our modem model replacing its accepted switch.
   * - ``hs_force_and_request``
     - A ``REQUEST`` in the cycle in which the ``PROFILE_FORCE`` write reaches the register bus is served before the force. Cycle 1,067: ``CONFIRM(3, 32)``, expected ``CONFIRM(4, 32)``. With the request one cycle later the force is served first, so the unit takes the force one cycle after the bus write. The interface should say which cycle of a write counts.

Decisions and findings in the documents
----------------------------------------

- ``LIST_CHECK`` bits 25:16 show the lists in use, so list 0 sets bit 16 from reset. The register reads 0x00010000 straight after reset and 0x000100FF once the table's checks finish, which the interface now gives.
- The specification does not fix the length field of a list's end entry, which enters ``LCRC``. We compute the default lists' CRC with a length of 0.
- ``PROFILE_STATUS`` [7:4] reads ``NXT`` as sent, which equals ``CUR`` when no switch is announced.
- The "cycle" of a host force is the cycle its write reaches the register bus, which is the cycle after its 32nd bit is received. The interface now says so.

Planted faults
--------------

Each fault below is planted by ``sed`` in a copy of one RTL file under ``build/tests_host/planted/``, and the named test, which passes on the unit as committed, must fail. The bad case files in ``tests/cases/host/`` and an unknown test name must make the bench fail with the expected reason, and they run with every suite.

.. list-table:: Planted faults (``tests/host/run.sh planted``)
   :header-rows: 1

   * - Fault
     - File
     - Change
     - Test
     - First failure seen
   * - ``lead_31``
     - ``profile_handshake``
     - ``LEAD`` 31
     - ``hs_normal``
     - CONFIRM names frame 31, expected the next header frame 0 + 32
   * - ``min_announce_15``
     - ``profile_handshake``
     - ``MIN_ANNOUNCE`` 15
     - ``hs_accept_late``
     - frame 17 announces 4 at 32, which the modem has not accepted
   * - ``hold_8``
     - ``profile_handshake``
     - ``HOLD_FRAMES`` 8
     - ``list_unlock``
     - list 3 stayed unusable 9 frames after its check passed, expected 64
   * - ``ack_headers_1``
     - ``profile_handshake``
     - ``ACK_HEADERS`` 1
     - ``case_runlist_stale_echo``
     - 2 refused entries reached the table of list 1
   * - ``no_cancel``
     - ``profile_handshake``
     - no ``CANCEL`` after the deadline
     - ``case_old_rule_accept_lost``
     - a CONFIRM while the abandoned switch is still open
   * - ``any_accept``
     - ``profile_handshake``
     - ``ACCEPT`` taken for any ``N``
     - ``case_answer_outlives_cancel``
     - frame 18 announces 1 at 50, which the modem has not accepted
   * - ``uack_while_pending``
     - ``list_guard``
     - ``UACK`` without its pending-switch term
     - ``case_runlist_old_rule``
     - frame 2 sets UACK bit 1 with a switch into 1 pending
   * - ``refusal_ignored``
     - ``list_guard``
     - every existing profile usable
     - ``hs_refused``
     - CONFIRM into profile 3 while the far end reports it unusable
   * - ``write_gate_open``
     - ``list_guard``
     - writes open for every list
     - ``list_protected_write``
     - near end writes list 0 while it is in use
   * - ``check_failure_hidden``
     - ``list_guard``
     - ``LIST_CHECK`` bit 31 never set by a check
     - ``list_bad_lock``
     - 0x0022 reads 0x00000000, expected bit 31 set
   * - ``miso_late``
     - ``spi_slave``
     - four synchronizer stages
     - ``spi_autoincrement``
     - MISO enabled 5 core_clk edges after CS_n rose
   * - ``miso_late_data``
     - ``spi_slave``
     - SCK edge detected a cycle late
     - ``spi_autoincrement``
     - ID in a burst: expected 0x444E5054, got 0x2227282A
   * - ``miso_held``
     - ``spi_slave``
     - MISO enabled regardless of CS_n
     - ``spi_cut``
     - MISO enabled 12 core_clk edges after CS_n rose
   * - ``write_early``
     - ``spi_slave``
     - write taken after 31 data bits
     - ``spi_cut``
     - 0x0002 reads 0x08888888, expected 0x11111111
   * - ``scratch_not_reset``
     - ``register_bank``
     - ``SCRATCH`` kept through the core reset
     - ``spi_core_reset``
     - 0x0002 reads 0x12345678 after the reset, expected 0
   * - ``clear_wins``
     - ``register_bank``
     - a W1C clears an event of its own cycle
     - ``spi_collisions``
     - alarm status with the event in the W1C's cycle: expected 1, got 0
   * - ``snapshot_late``
     - ``register_bank``
     - copies taken a cycle later
     - ``spi_collisions``
     - copy with the counter changing a cycle after the write: expected 0x41A

Removing ``rst`` from the SPI slave's field reset was planted first and was not caught. It is equivalent, because the core reset also holds the synchronized CS_n high, which resets the fields. It stays listed in ``run.sh`` as a comment, and ``scratch_not_reset`` was drawn instead. The checks of the modem model (radio against frame, a ``CONFIRM`` reaching a modem that holds a switch) and the rule monitor's open-switch check were seen to fail on the unit as committed (``hs_second_request``), and the far end's check of two announcements failed once on a bench fault, before the bench cleared a pending switch when the frame counter restarts after a core reset.

The planted run takes about 15 minutes with five builds at a time, because every fault needs its own Verilator build of about a minute.

Not covered
-----------

- A ``SNAPSHOT`` and a read of a counter copy issued in one cycle cannot be made through the pins, because the SPI slave never issues both at once.
- ``SECONDS`` is read only before its first second, and the ten-profile build is not run.
- The reset stretch of the other domains and the effect of their resets belong to the clock and reset unit and are not modelled here.
- The top-level parts of the scenarios (the modem link failing before ``N`` when headers are lost, the far demapper taking its profile from the frame length) need the link and the demapper, and are left to the top-level testbench.
- ``link_down`` only feeds the link interrupt here, and ``receive_locked`` is held high.
- Lost far headers are not taken to break the run of 32 acknowledging headers, because the specification counts good headers only.
