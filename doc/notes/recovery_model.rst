Recovery model and fade scenario
================================

The recovery model is a C++ library that steps the recovery channel one ``core_clk`` cycle at a time: the frame tracker, the 16 elastic buffers with their data, the NCOs and the filter engine. Its outputs are the observation ports of the specification's Recovery channel ports section, and every output is the register value during the cycle. The RTL must match it bit for bit, and the Verilator co-simulation compares the two in every cycle.

A scenario class generates the channel's inputs from a physical description of the far end, the radio and modem, and the demapper, and measures the output at the line sinks. The same scenario drives the model alone (``build/model/fade``) and the co-simulation.

================================  ===================================================================
File                              Contents
================================  ===================================================================
``model/recovery_model.h``        inputs, outputs and ``RecoveryModel``
``model/recovery_model.cpp``      the channel, cycle by cycle
``model/scenario.h``              ``ScenarioConfig``, ``Scenario`` and ``run_model``
``model/scenario.cpp``            far end, modem, demapper, sinks and the report
``model/scenarios.cpp``           the named scenarios
``model/fade_main.cpp``           model-only runner, exit 0 only when every bar is met
``model/model_test.cpp``          unit checks of the model and of the sinks
================================  ===================================================================

``make -C model lib`` builds ``build/model/libdownpour_model.a`` from every source except the two mains, and ``make -C model fade`` builds the runner. The code is built with ``g++ -std=c++17 -O2``. With its scenario the model steps about 4.4 million cycles a second on one core, so the full fade takes about 4.5 min.

============================  ===================================================================================================================  =============
Target                        Runs                                                                                                                 Time
============================  ===================================================================================================================  =============
``make -C model -j5 test``    unit checks, then the two planted-fault scenarios and their clean runs, judged bar by bar by ``model/check_bar.sh``  about 2 min
``make -C model fade-short``  ``fade-short`` with the model alone                                                                                  10 s
``make -C model directed``    lost-frame, latency-fall, link-loss and step-pair                                                                    about 6 min
``make -C model fade-full``   the 15 s fade and its reference run, in two threads                                                                  about 4.5 min
============================  ===================================================================================================================  =============

Model
-----

In every cycle the model first reads its registers and the inputs of the cycle, and only then writes the next register values, so one block never sees another block's update of the same cycle. The blocks run in this order: pass requests and pass start, the pass read of one circuit, the read-count latch, the NCOs and the buffer read, the write port, the tracker, and last the pass results that take effect in the next cycle.

Where the specification leaves a point open we decided as follows. Each decision is coded in the model, so the RTL must follow it or the co-simulation fails.

- An instant and a ``frame_valid`` in the same cycle leave ``missing`` at 0, and that instant cannot declare loss of frame.
- Every ``frame_valid`` while ``locked`` is set clears ``missing`` and increments ``age``, early and stale frames included. Early and stale frames leave ``last`` and ``last_r`` unchanged.
- The tracking gear is chosen on ``age`` before the frame's increment, so the first 64 frames after the anchor use ``a`` = 3 and ``b`` = 7.
- The anchor clears the known switch ``S`` together with ``window``. Without this, a switch announced before a link loss would reopen the window at the first frame after the anchor and declare loss of frame again at once, because ``n`` - ``S`` would already exceed 256.
- ``switch_valid`` is taken only while ``locked`` is set, on the registers of its cycle. A frame in the same cycle does not see the new ``S``.
- An outlier, like every other used frame, sets ``last`` and ``last_r``. We read "changes nothing but ``outliers``" as applying to the timeline, because the next sentence sets both registers in either case.
- ``|r - last_r|`` is formed without overflow.
- A frame in the window that does not close it declares loss of frame when ``n`` - ``S`` >= 256.
- When an instant is due in the cycle of a tracking correction, both are added to ``instant``, and the instant uses the old ``period``.
- A waiting pass that may start leaves the waiting slot before a new request of the same cycle is queued. The guard of 18 cycles applies when the landing frame equals ``index`` - 1 in the cycle the pass would start.
- ``W`` is sampled for all 16 circuits in the request cycle and held while the request waits.
- A slip is counted only for an enabled circuit, in every landing pass, re-centering passes included.
- In a landing pass a disabled circuit reports ``e`` in ``upd_error`` and its landing frame in ``upd_frame``.
- TDATA takes ``ais`` of the cycle in which the NCO wraps, so AIS starts and ends on bit boundaries.
- The reader address moves by ``e`` >>> 8, the value added to ``base``, in the cycle the pass's results take effect.
- A read of an address written in the same cycle returns the old bit. The buffer RAM starts at 0.
- A write with ``wr_count`` of 0 or above 8 writes nothing and is counted.
- The anchor's marking for re-centering needs no action of its own, because the hold pass at reset or at loss of frame has already set ``recenter`` and nothing clears it before the first landing pass after the anchor.

Scenario
--------

Our reference is taken as exact. The far reference is offset by ``far_ppm`` (+100 ppm by default), and the far end closes a container window at every far frame tick, every 125 us of its own time. Each line source has an offset in ppm and an optional linear drift in ppm/s that reverses at the ends of its range. Its bits are PRBS-23 (x^23 + x^18 + 1) from a seed per circuit. A container holds the bits whose sampled RCLK edge falls in the window, ``CNT`` codes the count and ``RUN`` is the running count modulo 64.

Radio frame ``j`` carries window ``j`` and is ready at the modem output one frame after the window closes plus the modem latency of its profile. A switch to a new profile at far frame ``N`` is announced in the headers of frames ``N``-16 to ``N``-1. The link delivers frames in order. A frame starts at the later of its ready time and the end of the previous frame, and it holds the link for (``P`` + 16) / 100e6 s. A latency fall therefore makes the frames catch up at link rate. Lost radio frames never reach the link, and during a link loss ``link_down`` is high and no frame whose link time overlaps the loss is delivered.

The demapper stamps a frame at the cycle of its start column plus 0 to 2 cycles from a fixed hash of the frame number, and raises ``frame_valid`` 8 cycles later, with ``switch_valid`` when the header announces a switch. Four cycles after the end column it queues the frame's writes: for each circuit in order, the fill bits of the fill rule and then the container, eight bits a write. ``land_valid`` follows in the cycle after the frame's last write. The write port issues one queued write a cycle, so frames that arrive back to back queue behind each other.

The sinks take TDATA at each rising edge of TCLK. A bit belongs to the AIS period when the circuit's ``ais`` was set in the cycle before its falling edge. After each AIS period the sink finds the first 64 data bits in the last 73,728 bits written for the circuit and then compares every bit with the written stream and with the source.

Measurements
------------

- *Exactness.* Every data bit must equal the written stream at its position.
- *Bit errors.* A data bit that differs from its source bit outside fill bits is a bit error. A fill bit that differs is counted apart as a fill error.
- *Disruptions.* A discontinuity is a step in the source index between consecutive data bits. The sink also records a realignment after eight mismatches in 64 bits, data bits at the start of service that were not written since the buffer last held them (a stale start), an in-service slip counted by the model, and AIS outside a link loss. A disruption is a start-up event until the service limit after the first service, a link-loss event from the start of the loss until the service limit after its end, and an in-service event otherwise.
- *Settled frequency.* For a window, we take the first and last output bits whose source index is a multiple of 64. The error is the source's duration for those bits over the output's duration, less one, in ppm. The source's duration comes from its phase at every far tick.
- *Phase move.* The scenario is run a second time without profile steps and with the initial profile's latency throughout, with the same sources, far reference, losses and link loss. For every source bit whose index is a multiple of 64 we take the difference of its output cycle between the two runs. The move at a step is the largest change of that difference from the last bit output before the switch frame's arrival to any bit output before the next step or link loss, converted to UI at the nominal line rate. Steps within 10 ms of a link loss are not measured.
- *Service return.* The time from the end of a link loss to the later of the first data bit and the last disruption within the service limit.
- *Loop pull.* The largest change of ``upd_error`` between consecutive filter passes of one circuit from 16 frames before a loss to 16 frames after it, against 512 units. ``W`` is an integer count of bits at each far tick, so ``e`` moves by up to 256 units from frame to frame in steady tracking.

Named scenarios
---------------

All scenarios use the same 16 sources: E1 at +50 and -50 ppm, DS1 at +32 and -32 ppm, four of these drifting at 0.05 to 0.1 ppm/s, a source at 0 ppm in each mode, two at other offsets, and two drifting at 0.08 ppm/s across wide ranges. The modem latencies of profiles 0 to 7 are 0, 1,000, 400, 700, 150, 900, 300 and 600 us, so the step from 0 to 1 raises the latency by 1 ms and the step back lowers it by 1 ms.

============  ======  ============================================================  ==============================
Scenario      Length  Events                                                        Bars
============  ======  ============================================================  ==============================
fade          15 s    acquisition to 6 s, 14 steps from 0 to 7 and back, 0.3 s      all, settling in three 1 s
                      apart, link loss from 11.5 to 12 s, counter wrap at 0.5 s     windows, phase per step
fade-short    0.3 s   steps every 10 ms from 0.1 s, one lost frame, two lost        exactness, slips, AIS, loop
                      frames in a row, link loss from 0.25 to 0.26 s                pull, service within 40 ms
lost-frame    4 s     one lost frame at 2.5 s, three in a row at 3.2 s              slips and loop pull per loss
latency-fall  3.5 s   start in profile 1 (1 ms), step to profile 0 (0 ms) at 2.5 s  phase
link-loss     4.5 s   link loss from 2.0 to 2.3 s, a step to profile 3 inside it    service within 2 s
step-pair     3.5 s   steps from 0 to 1 and from 1 to 2, 33 frames apart            phase
============  ======  ============================================================  ==============================

``fade-short`` does not settle the loops and checks no settling or phase bar. ``fade --old-window`` closes the absorption window ten frames after the switch as the plan did, and ``--no-fill`` turns the fill rule off.

Findings
--------

The full fade meets every bar of the requirements (see the run record of the model's fade): no slip, bit error or alarm at any step, every circuit within 0.043 ppm of its source in three windows, at most 0.103 UI of phase move per step, and slip-free service 39 ms after the link returns. Against the specification as written, the model shows the following.

- *AIS is removed before the reader reaches data written after the anchor.* The first landing pass after the anchor is frame ``n`` + 10 and re-centers to 3 ms of fill, but only 11 frames (1.375 ms) have been written since the anchor. When AIS is removed one landing later, the reader is still 596 bits (E1) or 450 bits (DS1) before the anchor frame's first bit. After start-up these bits are the RAM's content. After a link loss they are pre-loss bits, followed by a jump by the length of the loss.
- *The reader address is wrong after a loss longer than 2^19 bits.* The counts are 20 bits wide but the buffer is 73,728 bits, and 2^20 is 16,384 modulo 73,728. After a loss of more than 256 ms (E1) or 340 ms (DS1), ``fill`` wraps, ``base`` moves by ``e`` >>> 8 which is 2^20 away from the true move, and the reader address lands 16,384 bits from the written data. The 0.5 s loss of the fade gives 39 ms of pre-loss bits before the jump. Service still returns well inside 2 s.
- *Three lost frames declare loss of frame.* Instants run about 8 cycles ahead of each ``frame_valid`` (the anchor puts ``Ts(n`` + 9) at the stamp of frame ``n``), so three lost frames let four instants pass before the next frame. The loss of frame rule therefore trips at three missing frames, not at four, and the per-domain reset table's claim that up to three missing frames are filled does not hold.
- *A switch announced only while the previous window is open is lost.* A ``switch_valid`` is ignored while ``window`` is set, and the window closes no earlier than 32 frames after its switch. A second switch 33 to 48 frames after the first, which the handshake allows when a request waits one frame past the first switch, is announced only while the first window is open, so the tracker follows its latency change as reference drift. In ``step-pair`` (1 ms rise, then a 0.6 ms fall 33 frames later) 16 outliers declare loss of frame 1.5 ms after the second switch, every circuit sends AIS and is re-centered, and the output moves by 820 UI (E1) and 618 UI (DS1). A switch 32 frames after the first is absorbed by the still open window.
- *The slip counter counts every re-center after start-up and link loss.* The first landing pass after the anchor sees ``live`` out of range because the buffer was empty or stale.

What was not run
----------------

The model was not compared with the RTL here. That is the co-simulation's job. A step whose switch frame is lost, a switch announced by a single good header and ``enable`` or ``mode`` changes during a run are not scripted in any scenario.
