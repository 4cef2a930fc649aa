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

``make -C model lib`` builds ``build/model/libdownpour_model.a`` from every source except the two mains, and ``make -C model fade`` builds the runner. The code is built with ``g++ -std=c++17 -O2``. With its scenario the model steps about 4 million cycles a second on one core, so the full fade takes about 5 min.

================================  ===================================================================================================================  =============
Target                            Runs                                                                                                                 Time
================================  ===================================================================================================================  =============
``make -C model -j5 test``        unit checks, then the two planted-fault scenarios and their clean runs, judged bar by bar by ``model/check_bar.sh``  about 1.5 min
``make -C model fade-short``      ``fade-short`` with the model alone                                                                                  5 s
``make -C model -j5 directed``    lost-frame, latency-fall, link-loss, step-pair and fall-at-return, one report each in ``build/model/runs/``          about 1.5 min
``make -C model fade-full``       the 15 s fade and its reference run, in two threads                                                                  about 5 min
================================  ===================================================================================================================  =============

``directed`` exits 1 while ``fall-at-return`` misses its bars (see Findings).

Model
-----

In every cycle the model first reads its registers and the inputs of the cycle, and only then writes the next register values, so one block never sees another block's update of the same cycle. The blocks run in this order: pass requests and pass start, the pass read of one circuit, the read-count latch, the NCOs and the buffer read, the write port, the tracker, and last the pass results that take effect in the next cycle.

The reader's bit address is formed as (``rcount`` + ``base``) mod 73,728 at every read, and the writer's as ``W`` mod 73,728, so neither is kept as a separate register that could drift from its count.

The points that the model once had to settle are now rules of the specification. One point is still open there, and we decided it as follows:

- When a ``switch_valid`` that makes a later switch known arrives in the same cycle as the frame that closes the window, the new ``S`` is kept and ``window`` is cleared. The close applies to the old switch, and the new switch opens its own window at ``S`` - 10. The RTL must follow this or the co-simulation fails.

Scenario
--------

Our reference is taken as exact. The far reference is offset by ``far_ppm`` (+100 ppm by default), and the far end closes a container window at every far frame tick, every 125 us of its own time. Each line source has an offset in ppm and an optional linear drift in ppm/s that reverses at the ends of its range. Its bits are PRBS-23 (x^23 + x^18 + 1) from a seed per circuit. A container holds the bits whose sampled RCLK edge falls in the window, ``CNT`` codes the count and ``RUN`` is the running count modulo 64.

Radio frame ``j`` carries window ``j`` and is ready at the modem output one frame after the window closes plus the modem latency of its profile. A switch to a new profile at far frame ``N`` is announced in the headers of frames ``N``-16 to ``N``-1. The link delivers frames in order. A frame starts at the later of its ready time and the end of the previous frame, and it holds the link for (``P`` + 16) / 100e6 s. A latency fall therefore makes the frames catch up at link rate. Lost radio frames never reach the link, and during a link loss ``link_down`` is high and no frame whose link time overlaps the loss is delivered.

The demapper stamps a frame at the cycle of its start column plus 0 to 2 cycles from a fixed hash of the frame number, and raises ``frame_valid`` 8 cycles later, with ``switch_valid`` when the header announces a switch. Four cycles after the end column it queues the frame's writes: for each circuit in order, the fill bits of the fill rule and then the container, eight bits a write. ``land_valid`` follows in the cycle after the frame's last write. The write port issues one queued write a cycle, so frames that arrive back to back queue behind each other.

The sinks take TDATA at each rising edge of TCLK. A bit belongs to the AIS period when the circuit's ``ais`` was set in the cycle before its falling edge. After each AIS period the sink finds the first 64 data bits in the last 73,728 bits written for the circuit and then compares every bit with the written stream and with the source. The report lists each discontinuity with the number of data bits sent since service started.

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

==============  ======  ============================================================  ==============================
Scenario        Length  Events                                                        Bars
==============  ======  ============================================================  ==============================
fade            15 s    acquisition to 6 s, 14 steps from 0 to 7 and back, 0.3 s      all, settling in three 1 s
                        apart, link loss from 11.5 to 12 s, counter wrap at 0.5 s     windows, phase per step
fade-short      0.3 s   steps every 10 ms from 0.1 s, one lost frame, two lost        exactness, slips, AIS, loop
                        frames in a row, link loss from 0.25 to 0.26 s                pull, service within 40 ms
lost-frame      4 s     one lost frame at 2.5 s, three in a row at 3.2 s              slips and loop pull per loss
latency-fall    3.5 s   start in profile 1 (1 ms), step to profile 0 (0 ms) at 2.5 s  phase
link-loss       4.5 s   link loss from 2.0 to 2.3 s, a step to profile 3 inside it    service within 2 s
step-pair       3.5 s   steps from 0 to 1 and from 1 to 2, 33 frames apart            phase
fall-at-return  2.5 s   start in profile 1, steps 1 to 0 at 1 s and 2 s, each ending  exactness, contiguity, service
                        a 50 ms link loss 0.6 ms and 0.9 ms after the switch frame    within 40 ms
                        is ready at the modem output
==============  ======  ============================================================  ==============================

``fade-short`` does not settle the loops and checks no settling or phase bar. ``fade --old-window`` closes the absorption window ten frames after the switch as the plan did, and ``--no-fill`` turns the fill rule off.

Findings
--------

Under the specification's recovery rules the full fade meets every bar (see the model's run records). No circuit shows a slip, a bit error or an alarm at any of the 14 steps, every circuit is within 0.057 ppm of its source in all three windows, the largest phase move at a step is 0.082 UI, and slip-free service returns 2.3 ms after the link. The directed scenarios lost-frame, latency-fall, link-loss and step-pair and ``fade-short`` pass as well.

The first run of the model, against the earlier rules, showed five faults. Each is gone in the current run:

- Stale output at AIS removal, fixed by the anchor half a frame off the arrivals (89,063 ticks) and by landing passes from frame ``n`` + 16.
- A reader address 16,384 bits off after an outage longer than 2^19 bits, fixed by counts modulo 589,824.
- Loss of frame after three lost frames, fixed by the limits of 5 and 11 missing instants.
- A second switch announced only inside the first switch's window was lost, fixed by letting a later switch extend the window.
- A slip counted at every re-center after start-up or link loss, fixed by skipping the slip check while ``recenter`` is set.

One fault remains. When the link returns while the modem is still catching up after a latency fall, the first landing pass after the anchor re-centers too far back and the output starts with bits written before the link loss.

- The re-center puts the reader ``V`` bits behind ``W`` as seen at the instant of frame ``n`` + 16, which leaves it 2.5 frames after the anchor frame's first bit only while frames ``n`` to ``n`` + 16 arrive at the frame rate. In a catch-up they arrive 78 us apart at profile 0, so frame ``n`` + 16 lands up to 1 ms earlier than the timeline expects and the reader is placed up to 1 ms of bits further back.
- In ``fall-at-return`` the first return (0.6 ms after the switch frame is ready) sends 400 pre-loss bits on every E1 circuit and 302 on every DS1 circuit after AIS is removed, then jumps by the length of the loss. The second return (0.9 ms) sends 592 and 447 bits.
- At the second return the anchor frame is the last frame that announces the switch. ``switch_valid`` is ignored while ``locked`` is clear, so the tracker never learns the switch, takes the catch-up as 16 outliers and declares loss of frame 3.0 ms after the return. Service comes back after a second anchor, 2.9 ms after the return.

Both returns still give slip-free service far inside the 2 s limit, so the requirement holds, but the specification's statement that the first bit sent is the first bit written after the anchor does not. Two changes would close the fault: taking a ``switch_valid`` in the anchor cycle, and holding AIS until the reader's position has passed ``W`` as sampled at the anchor, or clamping the re-center so that it never places the reader before that position. The first change helps only when the anchor frame still announces the switch. By our reasoning, an anchor on a frame after the switch, while the catch-up goes on, knows of no switch and would still meet 16 outliers. The scenario cannot show this, because its modem drops the frames that were ready during the loss, so a catch-up after a return always starts with a frame of the old profile. We have not modelled either change.

What was not run
----------------

The model was not compared with the RTL here. That is the co-simulation's job. A step whose switch frame is lost, a switch announced by a single good header and ``enable`` or ``mode`` changes during a run are not scripted in any scenario. A link return during a catch-up after a latency fall is scripted only at the two delays of ``fall-at-return``. Probe runs at other delays (0.1 to 1.0 ms) showed pre-loss output from 0.2 to 0.9 ms.
