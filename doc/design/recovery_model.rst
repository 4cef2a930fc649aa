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

``make -C model lib`` builds ``build/model/libdownpour_model.a`` from every source except the two mains, and ``make -C model fade`` builds the runner. The code is built with ``g++ -std=c++17 -O2``. With its scenario the model steps about 4 million cycles a second on one core, so the full fade takes about 4 min. Two ``make -C model`` runs that relink the runner at the same time can fail with "Text file busy", so ``fade-full`` is started after ``test`` has built it.

================================  =====================================================================================================================  =============
Target                            Runs                                                                                                                   Time
================================  =====================================================================================================================  =============
``make -C model -j5 test``        unit checks, then the seven planted-fault scenarios and their clean runs, judged bar by bar by ``model/check_bar.sh``  5 to 7 min
``make -C model fade-short``      ``fade-short`` with the model alone                                                                                    5 s
``make -C model -j8 directed``    the twelve directed scenarios, one report each in ``build/model/runs/``                                                1.5 to 3 min
``make -C model fade-full``       the 15 s fade and its reference run, in two threads                                                                    3 to 9 min
================================  =====================================================================================================================  =============

``directed`` exits 1 when any of its scenarios misses a bar. Run after ``test``, it reuses the seven reports that ``test`` left.

Model
-----

Every input of the channel passes three register stages before the model uses it. ``step`` shifts the inputs it is given into a line of three ``RecoveryInputs`` and runs the cycle on the inputs that leave the third stage. The stages reset to the default inputs, which are no valid input, ``mode`` 0 and ``enable`` all ones, so the first three cycles after reset see no input. An input driven in cycle ``t`` therefore acts in cycle ``t`` + 3. The tracker reports a frame driven in cycle ``t`` in cycle ``t`` + 4, a write driven in cycle ``t`` counts in ``W`` from cycle ``t`` + 4, and a one-cycle ``link_down`` raises ``lof`` in cycle ``t`` + 4. ``tick``, the NCOs, the instants and the latch strobes do not pass the stages, so a stamp and the instant it is compared with keep their distance, and the landing guard still counts from the strobe.

The hold pass after reset is requested in cycle 3, the first cycle in which the driven ``mode`` and ``enable`` leave the stages. Circuit ``c`` reads them in cycle 3 + ``c``, as the host drove them in cycle ``c``, and its results take effect in cycle 15 + ``c``. No pass ever reads the stages' reset ``mode`` and ``enable``.

While ``locked`` is clear, a hold pass is also requested in every cycle in which ``mode`` or ``enable`` leave the stages with another value than in the cycle before. The model keeps the values of the cycle before in a register that resets to the stages' reset values, so a value driven in cycle 0 is compared in cycle 3 and merges with the reset request. The request queues like the hold request after a loss of frame: it waits while a pass issues and replaces a waiting request, so changes in consecutive cycles give at most one more pass. The host's change of one circuit (disable, mode and enable, one SPI write each) therefore gives three hold passes. The first reports the circuit as disabled at the old mode's ``F_nom``, the second as disabled at the new one, and the third as a hold pass at the new ``F_nom`` with ``I`` = 0. In hunt no landing pass runs, so every other circuit's hold pass writes back the values it already held. While ``locked`` is set no change requests a pass.

In every cycle the model first reads its registers and the staged inputs, and only then writes the next register values, so one block never sees another block's update of the same cycle. The blocks run in this order: the input stages, pass requests and pass start, the pass read of one circuit, the read-count latch, the NCOs and the buffer read, the write port, the tracker, and last the pass results that take effect in the next cycle.

The reader's bit address is formed as (``rcount`` + ``base``) mod 73,728 at every read, and the writer's as ``W`` mod 73,728, so neither is kept as a separate register that could drift from its count.

The specification fixes the finer points of the hunt rules: ``last_t`` is written only in hunt, a ``switch_valid`` in hunt is taken while ``link_down`` is high, a hunt frame other than the anchor raises no ``trk_valid``, and the anchor cycle tests the ``S`` from before the cycle. A few consequences are worth knowing when a co-simulation miss has to be read:

- While ``locked`` is set ``last_t`` keeps the anchor frame's stamp, so the first frame after a loss of frame is never steady and the next anchor takes five frames.
- ``run`` is 0 whenever ``locked`` is set, so the rule that loss of frame clears ``run`` changes nothing in the model.

Readings of the specification
-----------------------------

Two points are not spelled out by the specification. The model reads them as follows, and the RTL must read them the same way.

- *Switch test in the anchor cycle.* The test ``switch_frame`` - ``last`` > 0 uses ``last`` as it was before the cycle, which is the hunt frame before the anchor and not the anchor frame. The test ``switch_frame`` - ``S`` > 0 and the "no switch known" case use the known switch from before the cycle, before the anchor's keep test. The switch's write wins over the keep test's clear. A switch announced only by the anchor frame is therefore known after the anchor but opens no window there, and the window opens with the first frame at or after its ``S`` - 10. We chose this reading because every register is updated from the values it held in the same cycle.
- *Early and stale frames that open the window.* Such a frame is still reported with ``trk_code`` 4 (early) or 5 (stale) and ``trk_residual`` 0, and ``last`` and ``last_r`` keep their values.

Scenario
--------

Our reference is taken as exact. The far reference is offset by ``far_ppm`` (+100 ppm by default), and the far end closes a container window at every far frame tick, every 125 us of its own time. Each line source has an offset in ppm and an optional linear drift in ppm/s that reverses at the ends of its range. Its bits are PRBS-23 (x^23 + x^18 + 1) from a seed per circuit. A container holds the bits whose sampled RCLK edge falls in the window, ``CNT`` codes the count and ``RUN`` is the running count modulo 64.

Radio frame ``j`` carries window ``j`` and is ready at the modem output one frame after the window closes plus the modem latency of its profile. A switch to a new profile at far frame ``N`` is announced in the headers of frames ``N``-16 to ``N``-1. The link delivers frames in order. A frame starts at the later of its ready time and the end of the previous frame, and it holds the link for (``P`` + 16) / 100e6 s. A latency fall therefore makes the frames catch up at link rate. Lost radio frames never reach the link, and during a link loss ``link_down`` is high and no frame whose link time overlaps the loss is delivered.

The host's ``mode`` and ``enable`` follow the sources from cycle 0 unless a scenario lists mode changes. A scenario can start from the host's reset values instead, every circuit E1 and enabled. For each mode change the host clears the circuit's enable, writes its mode 5 us later and sets the enable 5 us after that, which is about one SPI write each. A mode change can also be written while the circuit stays enabled. The register bank then drives the new ``mode`` and a low ``enable`` toward the channel in the same cycle, and ``enable`` high again 3 ms later (``mode_hold``), as the device does. With ``mode_hold`` at 0 the mode changes with ``enable`` high. A far line in the other mode changes mode from the next far frame window, so every container holds bits of one mode and the demapper takes ``NOM`` from the frame. A circuit can be left out of the bars, and is then judged only on exactness and on the ingress counts.

A far restart silences the far frame due at its time and numbers the frames after it from a new count, as after a core reset of the far end. A step announced before the restart and due after it is abandoned, so its announcements stop and the profile does not change. In a scenario with a restart, the demapper keeps the restart watch of the specification: a header more than 32 off the frame number it expects, followed by one that continues the new count, raises ``link_down`` for the one cycle after that header. The other scenarios leave the watch out, so that their figures stay as they were, although a link loss of more than 32 frames would raise it too. A restart is a link loss for the bars, from its time to 2 ms after it, and its service return is measured from its time.

The demapper stamps a frame at the cycle of its start column plus 0 to 2 cycles from a fixed hash of the frame number, and raises ``frame_valid`` 8 cycles later, with ``switch_valid`` when the header announces a switch. Four cycles after the end column it queues the frame's writes: for each circuit in order, the fill bits of the fill rule and then the container, eight bits a write. ``land_valid`` follows in the cycle after the frame's last write. The write port issues one queued write a cycle, so frames that arrive back to back queue behind each other.

The report lists every anchor with its frame and, near a step, its distance from the switch frame. The sinks take TDATA at each rising edge of TCLK. A bit belongs to the AIS period when the circuit's ``ais`` was set in the cycle before its falling edge. After each AIS period the sink finds the first 64 data bits in the last 73,728 bits written for the circuit and then compares every bit with the written stream and with the source. The report lists each discontinuity with the number of data bits sent since service started.

Measurements
------------

- *Exactness.* Every data bit must equal the written stream at its position.
- *Bit errors.* A data bit that differs from its source bit outside fill bits is a bit error. A fill bit that differs is counted apart as a fill error.
- *Disruptions.* A discontinuity is a step in the source index between consecutive data bits. The sink also records a realignment after eight mismatches in 64 bits, data bits at the start of service that were not written since the buffer last held them (a stale start), an in-service slip counted by the model, and AIS outside a link loss. A disruption is a start-up event until the service limit after the first service, a link-loss event from the start of the loss until the service limit after its end, and an in-service event otherwise.
- *Settled frequency.* For a window, we take the first and last output bits whose source index is a multiple of 64. The error is the source's duration for those bits over the output's duration, less one, in ppm. The source's duration comes from its phase at every far tick.
- *Phase move.* The scenario is run a second time without profile steps and with the initial profile's latency throughout, with the same sources, far reference, losses and link loss. For every source bit whose index is a multiple of 64 we take the difference of its output cycle between the two runs. The move at a step is the largest change of that difference from the last bit output before the switch frame's arrival to any bit output before the next step or link loss, converted to UI at the nominal line rate. Steps within 10 ms of a link loss are not measured.
- *Service return.* The time from the end of a link loss to the later of the first data bit and the last disruption within the service limit.
- *Integrator after a mode change.* The largest \|``I``\| >>> 16 reported by any pass of a circuit after its mode change, converted to ppm of the new mode's line rate, against 100 ppm. A disruption of the changed circuit from its change to 2 ms after the enable returns is not counted, because the circuit sends AIS by design then.
- *Loop pull.* The largest change of ``upd_error`` between consecutive filter passes of one circuit from 16 frames before a loss to 16 frames after it, against 512 units. ``W`` is an integer count of bits at each far tick, so ``e`` moves by up to 256 units from frame to frame in steady tracking.

Named scenarios
---------------

All scenarios use the same 16 sources: E1 at +50 and -50 ppm, DS1 at +32 and -32 ppm, four of these drifting at 0.05 to 0.1 ppm/s, a source at 0 ppm in each mode, two at other offsets, and two drifting at 0.08 ppm/s across wide ranges. The modem latencies of profiles 0 to 7 are 0, 1,000, 400, 700, 150, 900, 300 and 600 us, so the step from 0 to 1 raises the latency by 1 ms and the step back lowers it by 1 ms.

======================  ======  ============================================================  ==============================
Scenario                Length  Events                                                        Bars
======================  ======  ============================================================  ==============================
fade                    15 s    acquisition to 6 s, 14 steps from 0 to 7 and back, 0.3 s      all, settling in three 1 s
                                apart, link loss from 11.5 to 12 s, counter wrap at 0.5 s     windows, phase per step
fade-short              0.3 s   steps every 10 ms from 0.1 s, one lost frame, two lost        exactness, slips, AIS, loop
                                frames in a row, link loss from 0.25 to 0.26 s                pull, service within 40 ms
lost-frame              4 s     one lost frame at 2.5 s, three in a row at 3.2 s              slips and loop pull per loss
latency-fall            3.5 s   start in profile 1 (1 ms), step to profile 0 (0 ms) at 2.5 s  phase
link-loss               4.5 s   link loss from 2.0 to 2.3 s, a step to profile 3 inside it    service within 2 s
step-pair               3.5 s   steps from 0 to 1 and from 1 to 2, 33 frames apart            phase
fall-at-return          2.5 s   start in profile 1, steps 1 to 0 at 1 s and 2 s, each ending  exactness, contiguity, service
                                a 50 ms link loss 0.6 ms and 0.9 ms after the switch frame    within 40 ms
                                is ready at the modem output
return-after-announce   2.5 s   steps 0 to 1 at 1 s and 1 to 0 at 2 s, each with a link       exactness, contiguity, service
                                loss from the ninth announcing header to 0.5 ms (rise) or     within 40 ms
                                30 us (fall) after the last one is ready
return-before-announce  2.5 s   start in profile 1, steps 1 to 0 at 1 s and 2 s, each after   exactness, contiguity, service
                                a 50 ms link loss whose first frame after the return is       within 40 ms
                                ``S`` - 17 and then ``S`` - 20
rise-at-return          2.5 s   start in profile 0, steps 0 to 1 at 1 s and 2 s, each after   exactness, contiguity, service
                                a 50 ms link loss whose first frame after the return is       within 40 ms
                                ``S`` - 5 and then ``S`` - 2
ds1-after-reset         3 s     the host starts from its reset values and sets the eight      all, settling from 2 to 3 s
                                DS1 circuits one by one, 40 us apart from 0.2 ms, before the
                                anchor at 0.79 ms
mode-while-locked       4 s     circuit 10 and its far line change from E1 to DS1 at 2.5 s    all on the other 15 circuits,
                                                                                              settling in two 1 s windows
                                                                                              from 2 s
mode-hold               5 s     circuit 10 and its far line change from E1 to DS1 at 2.5 s,   all, settling from 2 to 2.5 s
                                written while enabled, with the 3 ms hold                     and from 4 to 5 s, integrator
far-restart             4 s     a step announced when the far end restarts at 2.0 s and       phase, service within 40 ms
                                counts from 100, then steps with 3 us more and less latency
                                at 3 s and 3.5 s
======================  ======  ============================================================  ==============================

``fade-short`` does not settle the loops and checks no settling or phase bar. The return scenarios step back between their two events (1 to 0 at 1.5 s in ``fall-at-return``, the reverse step at 1.5 s in the last two).

These options of the runner put an earlier rule back for the planted-fault runs:

- ``--old-window`` closes the absorption window ten frames after the switch, as the plan did.
- ``--old-anchor`` anchors on the first frame in hunt, ignores ``switch_valid`` in hunt and forgets ``S`` at the anchor.
- ``--old-opening`` opens the window only on a frame that is neither early nor stale, never at the anchor.
- ``--old-hold`` requests hold passes only after reset and at loss of frame.
- ``--old-keep`` keeps ``S`` at the anchor whenever ``n`` - ``S`` < 32, however far below ``S`` the anchor lies.
- ``--no-fill`` turns the fill rule off.
- ``--no-mode-hold`` sets ``mode_hold`` to 0, so a mode written to an enabled circuit changes with ``enable`` high.

Findings
--------

Under the specification's recovery rules the full fade meets every bar (see the model's run records). No circuit shows a slip, a bit error or an alarm at any of the 14 steps, every circuit is within 0.057 ppm of its source in all three windows, the largest phase move at a step is 0.082 UI, and slip-free service returns 2.8 ms after the link. ``fade-short`` and all ten directed scenarios pass.

The first run of the model, against the earlier rules, showed five faults, and each went with its own rule:

- Stale output at AIS removal, fixed by the anchor half a frame off the arrivals (89,063 ticks) and by landing passes from frame ``n`` + 16.
- A reader address 16,384 bits off after an outage longer than 2^19 bits, fixed by counts modulo 589,824.
- Loss of frame after three lost frames, fixed by the limits of 5 and 11 missing instants.
- A second switch announced only inside the first switch's window was lost, fixed by letting a later switch extend the window.
- A slip counted at every re-center after start-up or link loss, fixed by skipping the slip check while ``recenter`` is set.

**Link return during a catch-up.** Under the rule that anchored on the first frame, a link return while the modem was still catching up after a latency fall anchored the timeline up to 1 ms early. The first re-center then placed the reader before the anchor frame, and ``fall-at-return`` sent 400 to 592 pre-loss bits per E1 circuit after AIS was removed. At the second return the anchor frame was the last announcing header, so the switch was never known and loss of frame followed 3.0 ms after the return. The hunt rule fixes both. Frames that catch up arrive 78 us apart and never count as steady, so both anchors now fall on frame ``S`` + 25, after the catch-up, and the switch taken in hunt is kept across the anchor. The output is contiguous from AIS removal, and slip-free service returns 4.8 and 4.5 ms after the link. ``--old-anchor`` gives the earlier figures exactly.

**Anchor shortly before a latency rise.** Under the hunt rule alone, ``rise-at-return`` declared a spurious loss of frame. The anchor cleared ``window``, and only a frame that was used set it again, but the 15 frames after an anchor are stale. When the tracker anchored on frame ``S`` - 16 to ``S`` - 1 and the latency then rose by 1 ms, eight frames passed with ``window`` clear, so ``missing`` reached 5. At the first return the tracker anchored on ``S`` - 1 at 1.000188 s and lost the frame at 1.000750 s.

The window now opens at the anchor when the kept ``S`` is near, and on early and stale frames by the usual test. The anchor on ``S`` - 1 opens it at once, the rise leaves nine instants without a frame against the limit of 11, and the window absorbs the 1 ms rise into ``offset`` (75,000 ticks) and closes on ``S`` + 39. Slip-free service returns 3.76 ms after the link instead of 4.38 ms, and no directed scenario other than ``rise-at-return`` changes in any figure. ``--old-opening`` gives the earlier figures exactly.

We probed single 50 ms link returns that leave from 26 frames before to 2 frames after a 1 ms step at +100 ppm of far reference. Every return passes under the present rule, rises and falls alike. Under ``--old-opening`` every return whose first frame is ``S`` - 20 to ``S`` - 5 before a rise fails on the loss-of-frame bar, as recorded before the change.

**Returns around the announcements.** ``return-after-announce`` anchors on ``S`` + 4 after the rise and on ``S`` + 12 after the fall, and keeps the switch known before the loss. ``return-before-announce`` anchors on ``S`` - 13 and on ``S`` - 16, the first announcing header, and absorbs the catch-up that follows in the window. Both pass, and both pass under ``--old-anchor`` as well. Our modem drops the frames that were ready during a loss, so a return after the last announcing header is never followed by a catch-up, and the rule that keeps ``S`` across the anchor changes no outcome here. The unit checks cover it.

**Input register stages.** With the three stages every scenario meets the same bars, and no bar figure moves by more than a few cycles. The full fade still settles within 0.057 ppm, moves by at most 0.082 UI at a step and returns to slip-free service 2.80 ms after the link. Events that inputs cause happen three cycles later, and ``F`` updates take effect three cycles later, so most circuits' bit counts move by one or two bits.

**DS1 among circuits 0 to 2 at start-up.** When the reset hold pass was requested in cycle 0, it read circuits 0 to 2 in cycles 0 to 2 and gave them the stages' reset mode, E1. A DS1 circuit among them read 63 bits a frame too fast until its first landing pass. That pass re-centers on the read count sampled at the instant of frame ``n`` + 16, about 9.6 frames before the pass, so the reader started about 600 bits (0.39 ms) short of ``V``. The nine read counts sampled after it were also taken at the E1 rate, so the first filter passes saw errors that grew by 63 bits a frame and the integrator wound up after AIS had been removed. In ``lost-frame`` circuit 2 (DS1, +32 ppm) reached 741 ppm from nominal and stayed more than 50 ppm from its source until 1.73 s, and its lowest live fill after the re-center fell from 2,484 to 1,844 bits. No scenario bar caught it, because the settling windows start at 5 s and the fill never ran out.

The hold pass is now requested in cycle 3. Circuit 2 again peaks at 39.7 ppm from nominal after AIS removal, never strays 50 ppm from its source, keeps a lowest fill of 2,484 bits and sends the data bits it sent before the stages, within one bit. The other DS1 circuits take their DS1 ``F`` three cycles later than under the cycle-0 rule, which puts their NCOs 0.020 UI behind. That changes every filter pass of those circuits by a few units and moves the settling figures of circuit 11 in the full fade by up to 0.05 ppm, within the spread of the other circuits. The check that DS1 circuits 0 to 2 take the DS1 ``F_nom`` from the reset hold pass fails on a copy of the model with the request in cycle 0.

**DS1 written by the host after reset.** The cycle-3 rule helps only a circuit whose ``mode`` is DS1 by the cycle in which its reset hold pass reads it. A core reset returns the host registers to their reset values, which make every circuit an enabled E1 circuit, and the host may change a mode only while the circuit is disabled. In the device a DS1 circuit is therefore set by SPI writes long after the reset hold pass. Under the earlier rule no pass ran before the anchor, so the circuit ran at the E1 rate until its first landing pass and wound up its loop as circuit 2 did under the cycle-0 rule.

A change of ``mode`` or ``enable`` in hunt now requests a hold pass. In ``ds1-after-reset`` the host sets the eight DS1 circuits between 0.2 and 0.49 ms, before the anchor at 0.79 ms. Every DS1 circuit takes the DS1 ``F_nom`` from the hold pass after its mode write. Circuits 2 and 15 peak at 39.7 and 39.6 ppm from nominal after AIS removal, and every circuit is within 0.189 ppm of its source between 2 and 3 s. Under ``--old-hold`` the same circuits reach 741.2 ppm from nominal, stay more than 50 ppm from their source until 1.70 to 1.73 s and miss the settling bar by up to 5.53 ppm. The lowest live fill at a filter pass in the first 0.5 s after the re-center is 2,668 bits with the rule and 2,028 bits without it, and each DS1 circuit sends 640 more data bits in the 3 s with the rule.

The rule protects only a write that leaves the stages before the anchor. Once ``locked`` is set, a mode written before the first landing pass (frame ``n`` + 16, 2.1 ms after the anchor) is first read by that pass, which finds the circuit enabled again and re-centers it on a read count sampled at the E1 rate. A probe that moves the host's writes in ``ds1-after-reset`` to 1.2 ms or to 2.5 ms after reset gives circuit 2 exactly the figures of ``--old-hold``. With the link up the tracker anchors 0.79 ms after a core reset, and 24 SPI writes of 48 bits take about 0.12 ms at 10 MHz, so a host that starts these writes later than about 0.67 ms after the reset misses the window. With its writes 3 ms apart instead of 5 us, the probe at 1.2 ms gives circuit 2 the figures of the rule (39.7 ppm and 2,669 bits).

**Mode change in service.** While ``locked`` is set a change requests no hold pass, and ``mode-while-locked`` shows that the other 15 circuits keep their service through it: no AIS, slip or discontinuity, and every one within 0.189 ppm of its source in both windows. A copy of the model that requests the hold pass whatever ``locked`` is sends AIS on all 16 circuits at the change and misses the AIS, contiguity and settling bars.

The changed circuit itself is not served well. Its disable lasts 10 us and a landing pass reads each circuit once a frame, so no pass sees it disabled. The next pass finds it enabled in DS1 with ``recenter`` clear and runs the filter with the DS1 ``F_nom`` and target, on an E1 integrator and a fill held at the E1 target. Its error is 387,065 units (1,512 bits), the loop saturates at 741.2 ppm above the DS1 nominal, and it is still more than 50 ppm from its source at the end of the run, 1.5 s later. The output stays contiguous and no slip is counted, so only the settling figures show it. A probe with the writes 1 ms apart lets the passes see the disable, but the re-center then uses a read count sampled while the circuit still ran at the E1 ``F_nom``, and the loop peaks at 382.9 ppm and stays more than 50 ppm from its source until 3.02 s. With the writes 3 ms apart the circuit is disabled in DS1 for longer than the 9.5 to 17 frames between a read-count sample and its landing pass, and it peaks at 22.1 ppm with a lowest fill of 2,670 bits, like a circuit that starts in DS1.

The device now holds a circuit out of the loop for 3 ms from a mode change written while it is enabled, by driving ``enable`` low toward the recovery channel from the register bank. The recovery channel and the model are unchanged by this. In ``mode-hold`` the hold covers 24 landing passes, which report circuit 10 as disabled at the DS1 ``F_nom`` with ``I`` = 0. The first pass after the hold re-centers it on a read count taken at the DS1 rate, and the next removes AIS. Its integrator peaks at 17.8 ppm, the offset of its source, it is within 0.114 ppm of its source from 1.5 s after the change, and no slip or disruption follows the re-center. The other 15 circuits keep their service, and every circuit is within 0.211 ppm of its source in both windows.

With ``--no-mode-hold`` the mode changes with ``enable`` high. The filter then runs on at the DS1 ``F_nom`` and target with an integrator and a fill left from E1, the integrator reaches 370.6 ppm, and the circuit is 43.4 ppm from its source from 1.5 to 2.5 s after the change, so the settling and integrator bars fail. No slip is counted and the output stays contiguous.

**Far restart.** Under the earlier anchor rule a known ``S`` was kept whenever ``n`` - ``S`` < 32. A far end that restarts counts from a lower number, so the anchor on its new count lay far below ``S`` and kept it. Every later announcement then failed the test ``switch_frame`` - ``S`` > 0 and was ignored, and no window opened at any later step. In ``far-restart`` the far end restarts while a step is announced. The restart watch raises ``link_down`` 0.56 ms later, and the tracker anchors on frame 106 of the new count 0.63 ms after that. Under ``--old-keep`` the steps at 3 s and 3.5 s move the output by 6.936 and 6.799 UI, because the tracker follows their 225-tick latency changes as a change of the far reference. Under the present rule, which keeps ``S`` only when -32 < ``n`` - ``S`` < 32, both windows open and close, the moves are 0.055 and 0.041 UI, and every other bar is the same under both rules. Service returns 3.40 ms after the restart.

What was not run
----------------

The model was not compared with the RTL here. That is the co-simulation's job. A step of 1 ms after a far restart is not scripted, and no scenario restarts the far end during a link loss, in hunt or with its count wrapping. ``mode-hold`` changes one circuit in one direction (E1 to DS1) while every loop is locked. A step whose switch frame is lost, a switch announced by a single good header, a return whose announcing headers are lost, a modem that holds frames through a link loss, an ``enable`` change without a mode change, and a mode change during a link loss or while a step is pending are not scripted in any scenario. The probes of link returns around a step ran with a scratch driver at one far offset (+100 ppm) and 1 ms steps only, and the driver is not in the repository. The start-up probes and the probes that move the host's writes or change their spacing are scratch code as well. The mode-change scenarios change a far line's mode at the next far frame after the host's disable, which assumes that both ends are reconfigured together. No scenario puts a DS1 source on circuit 0 or 1.

The scenario report counts a loss of frame as caused by a link loss when it falls within four cycles of the outage's start. With the stages a ``link_down`` loss of frame falls exactly four cycles after the start, so that test has no slack left.
