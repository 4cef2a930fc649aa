Recovery channel testbenches
============================

The recovery channel is judged by co-simulation. A Verilator build of ``rtl/recovery`` and the bit-exact C++ model run side by side from the same stimulus, and every output is compared in every cycle. The stimulus comes either from a named scenario of the model library (``fade``, ``fade-short`` and the model's directed ones) or from a directed case file in ``tests/cases/recovery``. The model judges the RTL in both. A case file also carries its own expectations, taken from the specification, so that a case fails when the behaviour it was written for does not happen, even if the RTL and the model agree.

Co-simulation
-------------

Each cycle runs in this order:

#. the source gives the inputs of the cycle,
#. the inputs are driven onto the RTL ports,
#. the RTL outputs are read, and they are the values during the cycle because every output is a register,
#. the model steps the same inputs and returns its outputs during the cycle,
#. the two sets are compared,
#. the source observes the RTL outputs,
#. the rising clock edge is evaluated.

The fields compared are those of the specification's Recovery channel ports section. ``tick``, ``tclk``, ``tdata``, ``lof``, ``locked``, ``upd_valid`` and ``trk_valid`` are compared in every cycle, the other ``upd_*`` fields only where ``upd_valid`` is high and the other ``trk_*`` fields only where ``trk_valid`` is high. The RTL's counter outputs are compared in every cycle as well. They are the seven event counters (early, stale, outlier, loss of frame, ignored landing, dropped landing, bad write) and the 16 slip counters, each 16 bits wide and compared with the model's count modulo 2^16. A counter during cycle ``t`` is compared with the model's state before it steps cycle ``t``.

At the first mismatch the run stops and prints the cycle, the field, both values, the last eight update and tracker events seen on the RTL outputs and both sets of outputs of the failing cycle. A scenario passes only when every cycle matched and its report meets every bar. The last line of a run counts the scenarios that passed and failed, and the exit status is non-zero on any failure, a missing or unreadable file, an unknown scenario or a crash.

Before cycle 0 the RTL is held in reset for four clock edges, and the model is constructed, which is its reset state. A case can also reset the channel in mid-run. We decided the following for that, because the specification does not say what the outputs show while ``rst`` is high:

- In the first cycle with ``rst`` high the outputs are still the registers before the reset, so the model steps that cycle and is compared as usual.
- From the second cycle on, every output and counter must show its reset value, which is the output of a freshly constructed model in its cycle 0.
- The first cycle with ``rst`` low is cycle 0 of a new model.

A scenario whose report needs a reference run (the phase bar of ``fade`` and ``latency-fall``) gets one, and the reference is co-simulated too, in a second thread alongside the scenario. Both must match in every cycle and pass their bars.

===================================  =======================================================================
File                                 Contents
===================================  =======================================================================
``tests/recovery/cosim.cpp``         RTL ports, the cycle loop, comparison, reference threads and options
``tests/recovery/fields.cpp``        the compared output fields and the named-scenario source
``tests/recovery/case_file.cpp``     reader and checker of the directed case files
``tests/recovery/harness.h``         the interface between the three
``tests/recovery/Makefile``          build, runs and coverage
``tests/recovery/selftest.sh``       the planted-fault runs
``tests/recovery/line_coverage.sh``  line coverage of one RTL folder from an lcov file
``tests/cases/recovery/*.case``      directed cases
``tests/cases/recovery/bad/``        case files that must fail
===================================  =======================================================================

Targets
-------

All targets are in ``tests/recovery/Makefile`` and put their products in ``build/tests_recovery``. ``make build`` first builds the model library with ``make -C model lib`` into ``build/tests_recovery/model``, apart from the model's own ``build/model``, because CI runs the model's tests in parallel with this stage. It then verilates ``rtl/recovery/*.sv`` (the package first) with ``verilator --cc --build -O3 -CFLAGS -O2`` and the top ``recovery_channel``.

=====================  ==============================================================  ===========
Target                 Runs                                                            In CI
=====================  ==============================================================  ===========
``build``              the co-simulation binary ``build/tests_recovery/cosim``         yes
``short``              ``fade-short`` and every directed case                          yes
``fade``               the full ``fade`` with its reference run                        no
``named``              ``lost-frame``, ``latency-fall``, ``link-loss``, ``step-pair``  no
``selftest``           the planted-fault runs below                                    no
``coverage-short``     ``short`` on a ``--coverage-line`` build, then line coverage    no
``coverage-fade``      ``fade`` on the coverage build, then line coverage              no
=====================  ==============================================================  ===========

The binary also takes ``--model-only``, which runs a source against the model alone and is used to check a new case's expectations before the RTL is involved, ``--events``, which prints every update and tracker event, and ``--flip CYCLE[-LAST]:FIELD:BIT``, which inverts one bit of an RTL output before the comparison, and ``--define NAME=VALUE``, which changes a predefined name of the case files.

Case files
----------

A case file is read line by line. A ``#`` starts a comment, and words are separated by blanks. Every number is an integer expression of ``+``, ``-``, ``*``, ``/`` and parentheses over decimal or ``0x`` numbers and names, written without blanks. Cycles count from 0, the first cycle after the initial reset, and go on counting through any later reset.

=========================================  ===================================================================
Line                                       Meaning
=========================================  ===================================================================
``length N``                               the case runs cycles 0 to N-1 (required)
``let NAME = VALUE``                       defines a name
``mode V``, ``enable V``                   static inputs from cycle 0 (``enable`` is 0xFFFF by default)
``at C frame N STAMP``                     ``frame_valid`` for frame N with stamp STAMP in cycle C
``at C switch N``                          ``switch_valid`` for switch frame N
``at C land N``                            ``land_valid`` for frame N
``at C write CIRCUIT DATA COUNT``          one write (COUNT 0 to 15, so bad counts can be sent)
``at C burst CIRCUIT BITS``                BITS bits for one circuit, eight a write, in the first free cycles
``at C link_down 0|1``                     level from cycle C on
``at C mode V``, ``at C enable V``         level from cycle C on
``at C reset LENGTH``                      ``rst`` high in cycles C to C+LENGTH-1
``stream KEY=VALUE ...``                   a run of frames, below
``expect FROM TO COUNT CONDITION ...``     a check on the RTL outputs, below
=========================================  ===================================================================

A stream delivers ``count`` frames numbered from ``first``. Frame ``first`` + ``k`` has its start column at cycle ``start`` + ``k`` x ``period`` (``period`` 9,375 by default). Its ``frame_valid`` follows ``header`` cycles later (40), then its writes, one a cycle in circuit order with ``bits`` bits per circuit (by default the nominal count of the circuit's mode as driven when the frame's ``frame_valid`` is given) for the circuits in the mask ``circuits``. Its ``land_valid`` comes ``land`` cycles after the start column (6,000), or never when ``land`` is negative. ``drop=N`` leaves frame N out, ``shift=N:D`` delays frame N and every later one by D cycles, ``skew=N:D`` adds D to the stamps of frame N and every later one without moving them, and ``jitter=N:M:A`` delays every second frame from N+1 to M by A cycles. The stamp is the cycle of the start column counted from the end of the last reset before it, which is the RTL's ``tick``. A write is placed in the first free cycle from the one asked for, and explicit writes are placed before those of streams. Two frames, landings or announcements in one cycle, or a stream frame that would land before its writes end, stop the case as unreadable.

``expect FROM TO COUNT`` counts the cycles from FROM to TO (``end`` for the last cycle) in which every condition holds. COUNT is an exact number, a number followed by ``+`` for at least that many, or ``all`` for every cycle. A condition is ``FIELD=VALUE``, ``FIELD!=VALUE``, ``FIELD<VALUE`` or ``FIELD>VALUE`` on a compared output field, optionally with one bit selected as ``FIELD[BIT]``. Signed fields compare as signed numbers. These names are predefined: ``lag`` (3, the cycles an input spends in the channel's input stages), the tracker codes ``tracked``, ``window``, ``closed``, ``outlier``, ``early``, ``stale`` and ``anchor``, the pass kinds ``filter``, ``recenter``, ``hold`` and ``disabled``, ``frame`` (9,375), ``f_e1`` and ``f_ds1``. A case without expectations fails.

Directed cases
--------------

Most cases start a stream of frames at frame 996, four frames before cycle 40,000, with the stamps exactly 9,375 cycles apart, so the far reference equals ours and every residual is 0 unless the case moves an arrival. Frames 996 to 999 build the hunt's run, and frame 1000 anchors at cycle 40,000 (``s0`` in the files). The anchor then puts the instant of frame 1010 + ``j`` at ``s0`` + 4,687 + 9,375 ``j``, half a frame after the arrival of frame 1000 + ``j``. The expected cycles in the files are derived from that and from the rules of the specification's Frame tracker and Filter engine sections. An event that an input causes is expected ``lag`` cycles after the input is driven, while instants, and the losses of frame and hold passes that they cause, follow ``tick`` and are not delayed. ``--define lag=0`` runs the cases against a model or RTL without the input stages.

=====================  ===============================================================================================
Case                   Covers
=====================  ===============================================================================================
``hunt``               a numbering gap and a spacing 65 ticks off restart the hunt's run and 64 ticks off does not, a switch announced in hunt is kept by an anchor less than 32 frames after it and opens the window at ``first``
``hunt-old-switch``    a switch announced in hunt 35 frames before the anchor is forgotten
``anchor``             no tracker output in hunt, anchor registers, frames 1001 to 1015 stale, first tracked frame 1016 with residual 0, landings before 1016 ignored, re-center at frame 1016 in cycles ``p`` + 12 + ``c``, AIS removed by the next pass, TDATA all ones until then
``hold-at-reset``      the hold pass requested in cycle 3, when ``mode`` and ``enable`` leave the input stages (results in cycles 15 to 30) with E1 and DS1 ``F_nom``, a disabled DS1 circuit, no anchor while ``link_down`` is high, no loss of frame while in hunt, writes of 0, 9 and 15 bits counted as port errors, TCLK running
``host-change``        a ``mode`` change in hunt requesting a hold pass at the new rate, an ``enable`` change while locked waiting for the next landing pass
``wrap``               the anchor case with frame numbers wrapping through zero
``early-stale``        early at ``n`` = ``index``, stale at ``index`` - ``n`` = 33, tracked at 32, early frames clearing ``missing``
``lof-missing``        loss of frame at the fifth missing instant (four lost frames), the hold pass, a new anchor, loss again after five instants with no frame
``lof-window``         with the window open, no loss of frame at the fifth missing instant but at the eleventh, an announcement older than ``last`` and one before the known switch both ignored
``instant-frame``      a frame in the cycle of the instant that would bring ``missing`` to 5 keeps it at 0 and declares no loss, and its residual of 8 moves ``instant`` by one tick on top of the period added by that instant
``switch-frame``       a frame in the cycle of a ``switch_valid`` does not see the new switch, the next frame opens the window
``window-close``       a 500-tick rise at the switch, steady runs restarting before ``S`` + 32, the window closing at ``S`` + 32 with ``offset`` += 500, no loop taken out of service
``window-steady``      arrivals alternating by 20 ticks until ``S`` + 35, so the window closes only after eight steady frames, at ``S`` + 44
``window-extend``      a second switch announced while the window is open moves ``S``, and the window closes at the second ``S`` + 32
``window-limit``       arrivals that never settle, loss of frame at ``S`` + 256
``window-wrap``        stamps 2^28 ticks late from the switch on, so the 32-bit sum of eight steady residuals wraps to -2^31 and the closed window misses by 2^29, then 16 outliers declare loss of frame
``outliers``           a single outlier, the 256 and 257 tick edges, a 256-tick correction of ``instant`` and ``period`` in the fast gear, 15 outliers in a row that clear, 16 that declare loss of frame
``landing-queue``      a landing for the frame latched last waiting until ``tL`` + 18, a request dropped while one waits, a landing in its own latch cycle ignored, one pass issuing with one waiting and a third dropped, a hold request replacing a waiting landing
``link-loss``          ``link_down`` declaring loss of frame, frames ignored while it is high, anchor on the first frame after, re-center at the anchor frame + 16, AIS removed one pass later, TDATA all ones throughout
``disabled``           a disabled E1 circuit among DS1 circuits (kind 3, ``F_nom``, AIS), then enabled: re-center with no slip counted, AIS removed one pass later
``slip``               circuit 5 losing its writes until it underruns, circuit 6 taking two 40,000-bit bursts until it overruns, each slip re-centering and AIS removed one pass later, no slip on any other circuit
``saturation``         a 40,000-bit burst holds a circuit's error above the clamp of 2^23 - 1 until its integrator saturates at 2^31 - 1, with no overrun
``long-loss``          a 40 ms link loss, after which the re-center pass sees an error below -2^23 and the next filter pass an error within 2 bits
``far-restart``        a far restart to a lower count while a switch is known: two stale frames, the restart watch's one-cycle ``link_down`` declaring loss of frame, an anchor 934 frames below the old ``S`` that forgets it, a new switch taken and its 250-tick latency rise absorbed by the window (close at the new ``S`` + 32 with ``offset`` += 250, timeline unmoved, no filter error below -256), no loop out of service
``mode-hold``          a mode written to an enabled circuit with ``enable`` low for 3 ms: 24 landing passes report it disabled at the DS1 ``F_nom`` with ``I`` = 0, the first pass after the hold re-centers it at the DS1 ``F_nom``, the next removes AIS, every later filter error within one bit, no other circuit out of service
``reset-access``       a reset while a landing pass issues, inputs ignored in reset, reset values from the second reset cycle, then a frame, a landing and a write in the first cycle after the reset (the frame starts the hunt's run, so the fourth frame after it anchors), the reset hold pass and a full restart
=====================  ===============================================================================================

The frames at which the two slips of ``slip`` happen (1033 and 1031) come from a model run, because they depend on the loop's response to the draining buffer. The rest of that case follows from the rules. The error bounds of ``far-restart`` and ``mode-hold`` (one bit) are ours. The errors there stay within 75 to 179 and at 170 units, and the faults they were written for give -980 and 223,229 units.

Every case was first run with ``--model-only``, and every expectation was met by the model.

Five ``probe-`` cases were added with the input stages: ``probe-instant-hit`` (a frame leaving the stages one cycle after its own instant, and one after the instant that makes it stale), ``probe-switch-before`` (a switch taken while a frame is in the stages), ``probe-anchor-window`` (the window opened at the anchor), ``probe-stale-opening`` (a stale frame opening the window) and ``probe-mode-change`` (a mode change in hunt). They were written alongside the RTL change, because none of the earlier cases reached the tracker's new hazard logic: eight copies of the RTL with one piece of it removed each passed all earlier cases and failed its probe. Their own expectations were derived from the specification, and the model judges every cycle as in every other case. The short run at commit e1b6422 passes 30 of 30.

Planted faults
--------------

``make selftest`` runs each check once on a bad input and fails unless every one of them fails. A plant counts only when the same run passes without it, so the script first runs ``anchor``, ``outliers``, ``disabled``, ``far-restart`` and the model's ``fade-short`` clean.

=====================  ========================================================================  ==================================
Plant                  Bad input                                                                 Must show
=====================  ========================================================================  ==================================
``flip-tdata``         ``anchor`` with TDATA bit 3 inverted in cycle 170,000                     ``field tdata``
``flip-update``        ``anchor`` with ``upd_base`` bit 0 inverted in cycles 196,000 to 196,060  ``field upd_base``
``wrong-expectation``  a case expecting the reset hold pass one cycle late                       ``MISSED``
``unreadable-case``    a case with a misspelt command                                            ``cannot read``
``missing-case``       a case file that does not exist                                           ``cannot open``
``unknown-scenario``   a scenario name the model does not know                                   ``FAIL``
``time-out``           ``fade-short`` under a 2 s time-out                                       a non-zero exit
``scenario-bar``       ``fade-short`` with circuit 0's TDATA inverted for 1,000 cycles           ``bars were missed``
``outlier-edge``       an RTL copy whose outlier test admits 257                                 ``MISMATCH`` in ``outliers``
``ds1-target``         an RTL copy with the DS1 target ``V`` of 4,633 bits                        ``MISMATCH`` in ``disabled``
``keep-bound``         an RTL copy whose anchor keeps ``S`` with no lower bound                  ``MISMATCH`` in ``far-restart``
=====================  ========================================================================  ==================================

The range of ``flip-update`` holds circuit 0's re-center pass, and the field is compared only in its cycles. ``COSIM_FLAGS`` passes options such as ``--define lag=0`` to every run of the script. The RTL plants are made by ``sed`` on a copy of ``rtl/recovery`` in ``build/tests_recovery/mutants``, never in the repository. A plant whose edit matches nothing fails the script. The RTL has no parameters to override with ``-G``, because its constants are package parameters.

Results
-------

Every run below was made on a copy of the named commit's ``model``, ``rtl/recovery`` and tests, taken with ``git archive``, so that work in progress in the shared tree did not enter it.

=====================================================  ============================  ==========================================  ==========
Run                                                    RTL and model                 Result                                      Wall time
=====================================================  ============================  ==========================================  ==========
``short``, the 18 cases of that time                   014b1a4 (model bfd732b)       19 of 19 pass                               about 3 min
``short`` with ``--define lag=0``                      cf2a26b (RTL 13b4370, model   24 of 24 pass, no mismatch in any cycle     3 min 11 s
                                                       4761c7b)
the 23 cases with ``lag`` = 3                          cf2a26b                       no mismatch, 21 cases miss expectations     1 min 30 s
``selftest`` with ``--define lag=0``                   cf2a26b                       every plant caught, every baseline passes   about 2 min
``short`` with ``--define lag=0``                      f90a322 (RTL 865ae1b, model   24 of 24 pass, no mismatch in any cycle     3 min 7 s
                                                       4761c7b)
``fade`` with its reference run                        d40b124 (RTL 014b1a4, model   every cycle matches, every bar met          1 h 34 min
                                                       bfd732b)
``coverage-fade``                                      cf2a26b                       every cycle matches, every bar met          1 h 12 min
``short``                                              4e50f72 (RTL 4e50f72, model   24 of 24 pass, no mismatch in any cycle     2 min 42 s
                                                       23d8574)
``selftest``                                           4e50f72                       every plant caught, every baseline passes   about 2 min
``coverage-short``                                     4e50f72                       24 of 24 pass                               about 3 min
``host-change`` case                                   0e7246a (RTL 4e50f72, model   pass, no mismatch in any cycle              1 s
                                                       c0e0add)
``make short`` from a clean copy, build included       846ff7a (RTL 4e50f72, model   25 of 25 pass, no mismatch in any cycle     2 min 56 s
                                                       2dfe485)
``short``                                              e06d114                       31 of 31 pass, no mismatch in any cycle     3 min 22 s
``selftest``                                           e06d114                       every plant caught, every baseline passes   1 min 10 s
``far-restart`` case on the RTL before the keep rule   RTL 98e6f91, model e06d114    ``MISMATCH`` in cycle 977,544 (frame 170),  7 s
                                                                                     ``trk_code`` RTL 0, model 1
``far-restart`` case, RTL and model before the rule    98e6f91                       no mismatch, 8 of 16 expectations missed    7 s
``mode-hold`` case with the two ``enable`` lines out   4cbaf6b                       no mismatch, 5 of 11 expectations missed    6 s
``short``                                              4cbaf6b                       32 of 32 pass, no mismatch in any cycle     7 min 30 s
``selftest`` with the ``keep-bound`` plant             4ac338d (RTL e06d114, model   every plant caught, every baseline passes   about 7 min
                                                       4cbaf6b)
``fade`` with its reference run, from a clean copy     e06d114                       every cycle matches, every bar met          1 h 48 min
=====================================================  ============================  ==========================================  ==========

The full fade is recorded in the run records "Full fade co-simulation, 2026-12-21" and "Full fade co-simulation with the keep bound, 2026-12-21". ``fade-short`` is 22.5 million cycles and takes 100 to 105 s. The co-simulation runs at 0.08 to 0.29 million cycles a second on a shared machine, depending on its load, against 2.5 to 4 million for the model alone. Most of the time is the verilated RTL.

Line coverage of ``rtl/recovery``, from ``coverage-short`` on 4e50f72 and ``coverage-fade`` on cf2a26b:

=======================  =================  =================
File                     ``short``          full ``fade``
=======================  =================  =================
``filter_engine.sv``     267 of 278         258 of 278
``frame_tracker.sv``     229 of 229         181 of 188
``elastic_buffer.sv``    80 of 80           78 of 78
``read_history.sv``      17 of 17           17 of 17
``nco.sv``               14 of 14           14 of 14
``recovery_channel.sv``  20 of 20           4 of 5
total                    627 of 638, 98.3%  552 of 580, 95.2%
=======================  =================  =================

The RTL grew between the two commits (the input stages), so the line counts differ. The full fade alone never waits or drops a landing request, saturates an integrator, counts a slip, wraps the window sum, or sees an early frame, an outlier or a bad write. The directed cases reach all of these.

Ten of the eleven lines that ``short`` leaves are bodies of functions in ``filter_engine.sv`` (``modulo`` and ``nine_table``). Verilator 5.046 counts no hit inside a function, which we confirmed on a four-line module whose function runs in every cycle and shows 0. The eleventh is the negative saturation of the integrator, which needs 16 filter passes with an error near -2^23 and therefore a fill 32,768 bits below ``V``. The live fill is then negative and the pass re-centers instead, so we think the line cannot be reached. Before the ``saturation``, ``long-loss`` and ``window-wrap`` cases were added, the short run left the negative error clamp, the positive integrator saturation and the window sum's 32-bit wrap uncovered (97.4% on 014b1a4).

Listed misses
~~~~~~~~~~~~~

None is open at 4cbaf6b. These were found and fixed on the way:

- *Keep bound.* The RTL and model before e06d114 kept the known switch at the anchor whenever ``n`` - ``S`` < 32, also far below ``S`` after a far restart. ``far-restart`` on that RTL stops at cycle 977,544 on ``trk_code`` (RTL 0, model 1), where frame 170 of the new count should open the window, and on that RTL and model together it misses eight expectations, because no window opens and the timeline follows the latency rise. e06d114 fixed both.
- *Input stages.* The specification puts three register stages on every input of the channel and requests the reset hold pass in cycle 3, when ``mode`` and ``enable`` leave them. The model has both since a229b0c and 23d8574. The RTL before 4e50f72 had neither, and the co-simulation stopped in cycle 12 of every case and of ``fade-short`` on ``upd_valid`` (RTL 1, model 0), where the RTL showed circuit 0's result of a hold pass issued in cycle 0. 4e50f72 fixed it. Before the model had the stages (cf2a26b), RTL and model agreed in every cycle and 21 of 23 cases missed their expectations, for example ``anchor`` expected the anchor's ``trk_valid`` in cycle 40,044 and saw it in cycle 40,041.
- *Hunt.* The RTL before 13b4370 anchored on the first frame. On c8c9b8c every case with frames failed at cycle 2,541 on ``locked`` (RTL 1, model 0), the cycle after frame 996 arrived, because the specification's Hunt and anchor rule waits for four steady arrivals. 13b4370 fixed it.
- *Anchor lead.* The RTL before 3a1de5d anchored 84,375 ticks ahead. Every case failed at the anchor on ``trk_instant`` (RTL 0x2c6f000000, model 0x1a1f000000 for a stamp of 2,000). 3a1de5d fixed it.

Known weaknesses
~~~~~~~~~~~~~~~~

- The rule for outputs in reset is ours. A design that resets asynchronously would show reset values in the first reset cycle and fail there.
- The frames of the two slips in ``slip`` come from a model run.
- The streams of the case files write exactly ``NOM`` bits a frame to every circuit, of the mode driven when the frame's ``frame_valid`` is given, so a mode change in a case changes the far line at the same frame. Offsets, drift and fill bits reach the channel only through the named scenarios.
- The named scenarios ``mode-hold`` and ``far-restart`` were run with the model alone and have not been co-simulated. The cases of the same names cover their rules in the co-simulation.
- ``tick`` never wraps in a run, because 2^32 cycles are 57 s and the longest scenario is 15 s.
- ``lost-frame``, ``latency-fall``, ``link-loss`` and ``step-pair`` (``make named``) were started on 014b1a4 and stopped unfinished after 100 million cycles to free the machine for the full fade. They have not been co-simulated to the end.
