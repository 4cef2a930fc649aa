Framer and counter bank tests
=============================

We test the framer bank and the host's counter bank against the specification's Line framers section, the interface note's Counters and Requests that meet, and the notes Line framers and Host counter bank. The line models and the checks were written from those texts. The RTL was read only to place the planted faults.

Line models
-----------

``tests/models/framed_line.sv`` holds two modules.

``framed_source`` sends a framed line from an NCO on any clock, at 2.048 or 1.544 Mb/s with an offset in ppm. TDATA changes when the line clock falls, and ``bit_valid`` marks the cycle where it rises, so the same source drives a line monitor (``line_valid``, ``line_bit``) and an egress monitor (``tclk``, ``tdata``). The payload is a PRBS (x^15 + x^14 + 1) over the payload bits alone, or all ones, which cannot imitate a framing word.

=================  ==========================================================================
Framing            Content
=================  ==========================================================================
E1                 FAS 0011011 in the even frames, NFAS with bit 2 at 1, RAI in bit 3, Sa bits at 1
E1 CRC-4           C1 to C4 of the previous submultiframe, MFAS 001011, E-bits at 1
DS1 ESF            FPS 001011, CRC-6 of the previous multiframe, data link of HDLC flags
DS1 SF             Ft 101010 and Fs 001110
=================  ==========================================================================

Faults are planted on command. LOS is a stopped clock (the bench drives the ingress ``los`` with it) or all zeros, AIS is all ones, and RAI or yellow is the A bit, the data-link pattern 11111111 00000000, or bit 2 of every SF time slot at 0. Counted faults take a number and act on the next chances: framing faults invert one bit of a FAS word, an FPS bit or an Ft bit, CRC faults invert one payload bit of a block, and E-bit faults send an E-bit as 0. The CRC sums take the bit as meant, so a planted framing or E-bit fault gives no CRC error and a planted CRC fault gives exactly one. The source reports what it planted and the index of the last planted bit.

``framer_sink`` is our own framer. It takes a bit at each rising edge of a clock (TCLK at the top level) and shows the five status bits of the framer bank with counts of framing, CRC and E-bit errors. It follows the specification's criteria and the windows, orders and restarts of the notes. Its searches look back over a history of 16,384 bits. An E1 alignment needs a FAS, the NFAS bit one frame earlier and a FAS one frame before that. A DS1 alignment needs 24 consecutive FPS or F bits of one phase in the pattern, twice the bank's 12 in ESF, so that random payload does not give the sink a false alignment. It also checks the PRBS of the payload and counts a realignment at another phase as a move, which is how a slip shows.

Framer bank testbench
---------------------

``tests/framer/tb_framer.sv`` drives all 16 circuits of one bank. Each lane has a source at its own offset (0, -50, +32 or +50 ppm), which feeds both the line and the egress monitor of the circuit, and a sink on the same stream. A lane runs its own scenario from ``tests/framer/framer_scenarios.svh``.

==========  ===============  ====================================================================
Lane        Mode             Scenario
==========  ===============  ====================================================================
0           E1 CRC-4         clean line, then RAI and AIS cleared in a closing visit
1           E1               clean line, payload of ones, alignment by the 1,030th bit
2           DS1 ESF          clean line
3           DS1 SF           clean line, then SF yellow cleared in a closing visit
4           E1 CRC-4         FAS errors 1 and 2 in a row (kept), then 3 in a row (loss of frame)
5, 15       E1 CRC-4         5 and 40 CRC-4 block errors, 7 and 30 E-bits
6, 7        E1 CRC-4, E1     RAI set and cleared, AIS, LOS by zeros
8           DS1 ESF          FPS error 1, CRC-6 errors 4, FPS errors 2 in a row (loss of frame)
9           DS1 ESF          yellow, LOS by zeros, AIS, LOS by zeros
10          DS1 SF           Ft error 1, yellow set and cleared, Ft errors 2 (loss of frame), AIS, LOS
11          E1 CRC-4         service faults of an armed egress monitor (AIS, RAI)
12          E1 CRC-4         no service fault while sending AIS or before the egress aligns again
13          DS1 ESF          LOS by the ingress input, then a change to E1 CRC-4
14          DS1 SF           LOS by the ingress input
==========  ===============  ====================================================================

The checks are:

- Every status change of the line and egress monitors is stamped with the lane's bit index and compared with the sink's. LOS, loss of frame, RAI and yellow must fall on the sink's bit or the next, because the bank shows a change 5 to 36 cycles after the deciding bit. AIS may differ by one window, because the windows start with the monitor.
- Times from the rules where the bench knows the bits: loss of frame at bit 7 of the third FAS word in error and at the second FPS or Ft bit in error, RAI set and cleared at bit 3 of the fourth NFAS word, AIS set two to three windows after it starts and cleared one to three windows after it ends, a whole number of windows apart, multiframe alignment 27 to 41 frames after frame alignment.
- E1 alignment on a random payload may come later than the sink's, because each imitation of the FAS that the search takes costs up to two frames, and is bounded by 4,096 bits. A DS1 lane aligns after a loss within two multiframes (ESF) or 4,632 bits (SF) for the first of its two monitors and within twice that for the other, which waits for the hunter. Only one DS1 lane hunts at a time after the start, so the bounds of the notes hold.
- Counters of framing, CRC and E-bit errors against the planted counts and the sink's counts, read from the counter stream, which is held off in one cycle of four and for 400 cycles every 50,000.
- Line and egress alarm seconds in every cycle against the notes' rule applied to the status each monitor shows. The bench follows the bank's slot sequence, so it knows which visits close a second. At each visit it sees the status that the previous visit set, and applies that visit: a closing visit counts a second if an alarm was shown since the last close, and starts the next with the status before and after the visit. A counted second must never run ahead of the rule and must arrive within 3,000 cycles, and the totals must agree at the end. ``second_tick`` comes every 200,000 cycles.
- ``alarm_change`` in every cycle against the status registers, and ``service_fault`` in every cycle against a model: an armed egress monitor whose status shows a new LOS, loss of frame, AIS or RAI while ``sending_ais`` is low. The monitor is armed at its first alignment after reset or after a restart.
- No alarm, counter increment or sink error on a clean line after acquisition. A DS1 lane counts as acquired once both monitors have stayed aligned for eight multiframes.
- No unknown status or event output, and no increment outside offsets 3 to 7 of the 16 circuits.

``tests/framer/run.sh`` builds the bench and runs it (about 60 s to build, 2 to 3.5 min to run, 30 million cycles). ``tests/framer/run.sh long`` adds the ESF yellow clear after 4,000 data-link bits and runs the clean lanes for 400,000 bits. ``tests/framer/run.sh planted`` builds a copy of the unit or the source with each planted fault below and requires the bench to fail (about 15 min with six in parallel, because every copy runs to its end).

Alarms cleared at a closing visit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An alarm that clears in the very visit that closes a second was shown across the tick, so the notes count it in the next second too. With one tick every 200,000 cycles this never happened by chance, and a monitor that forgot AIS or RAI at the closing visit passed the bench. Lanes 0 and 3 therefore end with three clears under dense ticks: a tick every 30 cycles, so every visit of every monitor closes a second. The burst covers the clearing bit with a margin of 8 bits (6 slots for SF yellow).

- E1 RAI clears at the fourth NFAS word that carries 0, at position 2 of the seventh frame after the A bit returns to 0, so the burst is placed around that bit.
- E1 AIS stops at the start of a FAS frame, so the search aligns 519 bits later, before AIS clears at the end of the second or third window. The bursts are placed at those window ends, taken from the bit at which AIS was declared. A window that ends 4 to 40 bits after AIS stops would let AIS clear before the alignment. The lane has seen no LOS or restart, so its windows end 510 bits after each FAS frame starts, and the bench checks the phase.
- SF yellow clears at the 255th time slot from the first slot whose bit 2 is 1 again. The bench counts the slots on the sent stream.

Each case requires that both monitors cleared the alarm in a closing visit and showed no other alarm, so a case that misses its visit fails rather than passing unexercised. Lane 0 ends aligned, with its multiframe, and clean for 8,000 bits.

Before the change, ``python3 flow/mutants.py run --only 4`` reported the mutant (``state.ais && state.rai`` at the close) as surviving, with the bench passing in 190 s. After it, the row is caught in 294 s:

.. code-block:: text

   FAIL circuit 0 line: 14 alarm seconds counted, the status gives 15 (cycle 5318828)
   FAIL circuit 3 egress: 76 alarm seconds counted, the status gives 77 (cycle 8315295)
   FAIL circuit 0 line: 24 alarm seconds at the end, the status gives 26 (cycle 30093754)

The first line is the RAI clear and the last adds the AIS clear. Two planted faults, each dropping one of the two terms, check the cases apart.

With the change, the short run passes on the bank with 853 checks in 30 million cycles (151 s), and the long run with 845 checks in 94 million cycles. ``tests/framer/run.sh planted`` catches 16 of 16, including the two new faults and the earlier one that counts a second only for an alarm shown at the close, which the exact check now finds at the first tick (about 27 min with six in parallel beside the long run).

Decisions taken here
~~~~~~~~~~~~~~~~~~~~

- A restart by a new mode or framing disarms the egress monitor, as the fall of ``sending_ais`` does. The notes name only the latter. The bank does this, and a host that changes the mode is not a path fault.
- A DS1 monitor that aligns on a false phase and loses it again is not a failure, as the notes allow it. Counts are therefore read at the loss of frame, before the search can align again.
- While ticks are dense the bench holds ``count_ready`` high. A monitor sends a second at the visit after the one that closed it, so a stall would merge two seconds in its one pending bit. The notes allow a loss only for a stall of a second, which a second of 30 cycles makes meaningless.

Counter bank testbench
----------------------

``tests/host_counters/tb_host_counters.sv`` drives a whole host unit through its SPI pins with the SPI master of the host testbench (``tests/host/spi_master.sv``, 10 MHz, SCK edges 0.05 ns after a ``core_clk`` edge, the slowest detection), and its seven counter streams from the bench. A channel keeps ``count_valid`` high until its increment is taken and picks the next one then, so every channel offers an increment in every cycle. The reference adds each increment in the cycle its valid and ready are both high, and a ``SNAPSHOT`` copies the reference in the cycle its write reaches the register bus, with that cycle's increments included. Every counter read over SPI is compared with the copy. The register bus is probed to find the ``SNAPSHOT`` cycle and to check that every read is answered five cycles after it is issued.

====================  ===========================================================================
Test                  What it shows
====================  ===========================================================================
full_rate             seven channels at full rate, two copies of all 512 counters read while the increments go on, every channel served within 15 cycles
hot_counter           half the increments of every channel to one counter, taken in consecutive cycles through the bypass
bypass                one channel on one counter, taken in every cycle
snapshot_in_sweep     a second and third ``SNAPSHOT`` inside the sweep, reads inside the sweep
epoch_wrap            nine ``SNAPSHOT`` writes while half the counters stand still, so the 3-bit epoch comes round
wrap                  one counter past 2^32
core_reset            a ``core_clk`` reset in mid-traffic: ``count_ready`` low for exactly 512 cycles, reads of 0 during the clear, counts from zero after it
====================  ===========================================================================

``full_rate`` also runs with SCK edges at random phases. In ``bypass`` the one channel cycles over one to four counters, so a counter comes back after zero to three other operations and each of the three results in flight is needed once. ``epoch_wrap`` takes exactly eight writes, because a ninth would move the epoch off the stale value again. ``tests/host_counters/run.sh`` builds once and runs the tests in parallel (about 2 min, almost all of it the build). ``tests/host_counters/run.sh planted`` checks the planted faults below (about 6 min with four in parallel).

Two-image framed bench
----------------------

``tests/top/tb_top_framed.sv`` joins two complete images on their pins through the modem model, as the pin-level bench does, with a framed source on each of the 32 line inputs and a sink on each of the 32 line outputs. Circuits 0 to 5 are E1 with CRC-4, 6 to 13 E1 basic frame, 14 DS1 ESF and 15 DS1 SF, at offsets of up to 50 ppm (E1) and 32 ppm (DS1), opposite in the two directions. Only two circuits are DS1, because the bank's hunter serves one DS1 monitor at a time and each adds up to two multiframes to the acquisition. The sources and sinks run on a 100 MHz bench clock of their own.

The bench sets the line modes over SPI and waits, polling each millisecond, until every sink is aligned without alarm (with its multiframe where one is sent) and every line and egress monitor of both images shows the same in ``CIRCUIT_STATUS`` and ``CIRCUIT_EGRESS``, without AIS being sent. It then waits 5 ms, takes a ``SNAPSHOT`` and reads the counters of all 16 circuits of both images, clears ``CIRCUIT_EVENT`` and arms. Each end then steps its profile four times (A: 3, 7, 1, 0, B: 5, 1, 6, 0), 6 ms apart. From arming to the end:

- no sink may show an alarm or lose its multiframe in any cycle, or count a framing, CRC or E-bit error, a payload error of the PRBS or a move of its alignment,
- no counter of slips, container errors, framing, CRC or E-bit errors or alarm seconds may move, and ``CIRCUIT_EVENT`` must read 0, in either image,
- every monitor must still be aligned without alarm at the end, and each modem must have taken four switches.

``tests/framer/run.sh top`` builds it like the pin-level bench, from the design's file list and the synthesis library's cells (about 2.5 min), and runs it.

The first run passes. Every sink was aligned by 23.3 ms and every monitor of both images by 40.0 ms (polled each millisecond), most of the time going to the DS1 monitors, which the hunter serves one after another. The bench armed at 45.8 ms, each modem took its four switches, and to the end at 70.7 ms no sink showed an alarm or counted an error, a payload error or a move (144,811 E1 and 109,227 DS1 bits at the last sink), and no counter of either image moved.

Results
-------

The short framer run passes with 814 checks, about 810 million per-cycle checks and 150 ticks, in 30 million cycles. The long run passes with 806 checks in 94 million cycles (512 s), with the ESF yellow cleared 1,544,386 bits (4,001 data-link bits) after it was declared, on the sink's bit. The counter bank runs pass, 9 of 9 including the run that must fail on an unknown test name. Every planted fault below is caught: 14 of 14 in the framer bench and 7 of 7 in the counter bank bench. Two counter bank faults (no oldest bypass, no sweep) were first missed, by a bypass test on one counter and an epoch test of nine writes, and the tests were changed as described above.

On the way, the DS1 monitors took false phases: 2 to 5 false alignments on one lane in a run, each lost again within one or two multiframes, with framing errors and alarm seconds counted for it. The egress monitor, which gets the hunter only after the line monitor of its circuit has aligned on the same stream, took a false phase in three of four hunts in one episode. This agrees with the notes' estimate of about one false candidate in two multiframes, but it means a clean ESF line can show loss of frame and framing errors for a few milliseconds after every loss. A false alignment also arms the egress monitor, so the loss that follows it raises ``service_fault``: on lane 2, a clean ESF line with ``sending_ais`` low, the egress monitor aligned on a false phase 6,177 bits before it lost it again, and one service fault and the circuit interrupt followed. The per-cycle check accepts this because it follows the rules as written, but a clean circuit should not raise a service fault.

Planted faults
~~~~~~~~~~~~~~

==============================  ===================================================  ==========================================
Fault                           Where                                                Caught by
==============================  ===================================================  ==========================================
CRC-4 polynomial x^4+x^2+1      ``framer_pkg``                                       CRC-4 count 9, expected 5
CRC-6 polynomial x^6+x^2+1      ``framer_pkg``                                       CRC-6 count 13, expected 4
LOS after 254 zeros             ``framer_decode``                                    LOS clear 1 bit before the sink
AIS window of 256 bits          ``framer_decode``                                    AIS declared 767 bits before the sink
RAI on the third NFAS word      ``framer_decode``                                    RAI declared 511 bits before the sink
loss of frame on two FAS words  ``framer_decode``                                    two FAS words in error lost alignment
E-bits not counted              ``framer_monitor``                                   E-bit count 0, expected 7
egress always armed             ``framer_monitor``                                   service fault from an unarmed monitor
alarm second only at the close  ``framer_monitor``                                   0 line alarm seconds, the status gives 1
AIS dropped at the close        ``framer_monitor``                                   lane 0, 25 line alarm seconds, not 26
RAI dropped at the close        ``framer_monitor``                                   lanes 0 and 3, one line alarm second short
SF yellow after 254 slots       ``framer_pkg``                                       SF yellow 8 bits before the sink
ESF yellow after 240 windows    ``framer_pkg``                                       ESF yellow 386 bits before the sink
no egress ``alarm_change``       ``framer_bank``                                      alarm_change 0 at an egress change
multiframe on one MFAS word     ``framer_monitor``                                   multiframe aligned 4,095 bits early
CRC-4 polynomial of the source  ``framed_line``                                      CRC-4 count 10, expected 5
no oldest bypass                ``register_bank``                                    bypass, counter 37 wrong
no middle bypass                ``register_bank``                                    hot_counter, counter 37 wrong
SNAPSHOT cycle in new epoch     ``register_bank``                                    full_rate, one increment missing
no sweep                        ``register_bank``                                    epoch_wrap, counter 0 reads 0
clear of 511 cycles             ``register_bank``                                    core_reset, 511 cycles, not 512
fixed channel priority          ``register_bank``                                    full_rate, channel 1 starved
copy RAM never read             ``register_bank``                                    snapshot_in_sweep, live value read
==============================  ===================================================  ==========================================

Not covered
-----------

- The 915-of-1,000 CRC-4 rule needs about 2 million E1 bits and is not in these runs.
- The two-image framed bench has been run once. Only its acquisition check has been seen to fail, with the limit cut to 15 ms (``+acquire_ms=15``), where it listed every monitor still unaligned as read over SPI. The checks after arming have not been seen to fail on a bad input. A run takes 25 min of CPU (38 min on a loaded machine), too long for the CI set.
- The directed top-level cases that plant line faults through the images (LOS, AIS, loss of frame, RAI or yellow, CRC and E-bit errors, with the images' counters against the planted counts) are not written.
- The counter bank is tested through the host unit alone, with the bench's own streams in place of the units' collectors and merges.

Line faults through the images
------------------------------

``tests/top/tb_top_faults.sv`` joins two images on their pins as the two-image framed bench does, with a framed source on each of the 32 line inputs and the same sink framer on each line output. Circuit 1 is DS1 ESF and the other 15 keep the reset mode, E1 with CRC-4, so only one DS1 circuit waits for the hunter during the acquisition. A third set of sinks, the near sinks, sits on image A's own line inputs. Faults are planted one at a time on image A's line input of circuit 0 (E1) or circuit 1 (DS1), after every sink and monitor of both images has aligned without alarm. Image A is the near image and its line monitor sees the fault first. Image B's egress monitor and the far sink at B's line output see it after the circuit's delay through the link and the recovery channel.

The bench reads the images only over SPI, with one exception. The register bank ticks ``second_tick`` once a second, which no run reaches, so the bench forces the tick low inside both images and gives single-cycle ticks itself. Each scenario runs between a tick that closes the previous second and a tick 1 ms after everything is clean again, followed by a second tick 20 us later, so the fault falls in exactly one second and the second after it is clean.

==================  =======================================================================================
Case                Scenarios, in order
==================  =======================================================================================
``e1_los``          LOS by 1,020 zeros, LOS by a line clock stopped for 2 ms
``e1_ais_rai``      AIS for 2,560 bits, RAI for 5,000 bits
``e1_framing``      2 FAS words in error in a row (kept), 3 in a row (loss of frame)
``e1_errors``       2 FAS words in error, 5 CRC-4 block errors, 7 E-bits at 0
``ds1_los``         LOS by 700 zeros, LOS by a line clock stopped for 2 ms
``ds1_ais``         AIS for 15,440 bits
``ds1_errors``      1 FPS error (kept), 2 FPS errors in a row (loss of frame), 4 CRC-6 block errors
==================  =======================================================================================

While a fault is planted and until it has cleared, image A's ``CIRCUIT_STATUS`` of the circuit is read back to back (one read every 6.1 us, sampled 1.7 us after CS_n falls), and image B's ``CIRCUIT_EGRESS`` and ``CIRCUIT_STATUS`` in turn on its own host. A status change is placed between the sample of the read before and the sample of the first read that shows it. A time check fails when the first read that shows the change was sampled before the bound opens, or when a read that does not yet show it was sampled after the bound closes, widened by 1 us for the ingress synchronizer and the bank's visit. The bounds are counted in line bits from the first faulty bit (or the last edge of a stopped clock) and from the first good bit after the fault:

=============================  ========================  ========================  ==========================================================
Change                         E1 (bits)                 DS1 ESF (bits)            From
=============================  ========================  ========================  ==========================================================
LOS by zeros declared          254 to 255                174 to 175                last zero of the run (Line framers, note Loss of signal)
LOS by zeros cleared           254 to 271                174 to 191                window that starts with a one, which the PRBS gives within 16 bits
LOS by a stopped clock         31 bits to 31 bits        31 bits to 32 bits        close of the window that saw 32 bits without an edge
declared                       + 125 us                  + 125 us                  (note Circuit path, Line ingress)
LOS by a stopped clock         64 to 65 windows          64 to 65 windows          close of the 64th good window after the restart
cleared                        (8.000 to 8.125 ms)       (8.000 to 8.125 ms)
AIS declared                   1,016 to 1,536            6,168 to 9,264            second of two windows with fewer than three zeros
AIS cleared                    512 to 1,536              3,088 to 9,264            second of two windows with three or more
loss of frame by AIS           1,024 to 1,544            771 to 3,860              third FAS word in error, second FPS bit in error of four
loss of frame by FAS or FPS    4 to 5 after the last     0 to 1 after the last     bit 7 of the third FAS word, the second FPS bit in error
                               planted bit               planted bit
frame alignment after a loss   519 to 4,096 after the    8,493 to 9,264 after      FAS, NFAS and FAS after the restart, bounded as in the
or restart                     restart; 1,020 to 4,100   the restart; 6,948 to     framer bench; 12 consistent FPS bits of a free hunter,
                               after a planted loss      9,264 after AIS           of which two may be ones of the AIS
multiframe alignment           27 to 41 frames after     (equals frame alignment)  note Line framers, CRC-4 multiframe
                               frame alignment
RAI declared and cleared       1,536 to 2,048            not run                   fourth NFAS word
=============================  ========================  ========================  ==========================================================

A DS1 alignment that comes after a second loss of frame in the same scenario is a false phase, which the notes allow, and the alignment bound is then waived and noted in the log.

At the end of each scenario, after a ``SNAPSHOT`` of each image:

- image A's framing, CRC and far-end block errors of the circuit equal the planted counts, or the near sink's counts where the fault has no planted count (LOS, AIS), and the near and far sinks counted the same (the far sink is not compared after a stopped clock, whose LOS containers replace the missing bits with ones),
- image A's line alarm seconds and image B's egress alarm seconds of the circuit moved by exactly 1 for an alarm and by 0 for counted errors, and no counter of either image moved in the clean second after,
- no other counter of either image moved (slips, container errors, framing, CRC and far-end errors and alarm seconds of every circuit, and the line counters of the circuit in image B), fill events aside,
- ``CIRCUIT_EVENT`` reads the circuit's alarm change in image A and its alarm change and service fault in image B for an alarm, and 0 for counted errors, and ``INT_STATUS`` bit 0 and the ``int_n`` pin (``INT_ENABLE`` bit 0 set) follow it in both images,
- image B's egress monitor and the far sink showed the fault's alarm (LOS for zeros, AIS for a stopped clock or AIS, loss of frame for FAS or FPS errors, RAI), and for counted errors showed nothing but alignment, and image B never sent AIS on the circuit,
- the far sink found its alignment at the same phase after a loss of frame or AIS, so the recovery channel kept carrying the bits, and counted one payload error for each planted CRC error and none for RAI, FAS, FPS and E-bit errors,
- every sink of the other 15 circuits, and the B-to-A sink of the faulted one, stayed aligned without alarm in every cycle from the first scenario on, and every monitor of both images is clean at the end.

``tests/top_faults/run.sh full`` builds the bench like the two-image framed bench (about 5 min) and runs the seven cases in parallel. ``bad`` runs the bad inputs below, which must fail, ``ci`` runs ``e1_framing`` with one bad input, and ``all`` runs ``full`` and ``bad``. The runner exits non-zero on any failed check, on a bad input that is not caught, a missing tool or file, a build failure and a time-out.

Bad inputs
~~~~~~~~~~

===============================  =====================================================================================
Bad input                        How the bench is misled
===============================  =====================================================================================
``+bad=count`` (``e1_errors``)   the source plants one FAS word in error more than the checks expect
``+bad=circuit`` (``e1_los``)    the zeros go to circuit 2 while the checks watch circuit 0
``+bad=early`` (``e1_los``)      the fault's start is taken 200 bits after the first zero
===============================  =====================================================================================

Results
~~~~~~~

The bench was built once on cae1576 (about 5 min on a loaded machine) and all ten cases ran in parallel with a load average of about 35 on 15 cores. Every monitor of both images was aligned when polled at 38.7 ms, and the first scenario started at 40.5 ms. A case takes 24 s of CPU per simulated millisecond, so the acquisition alone costs about 15 min of CPU, and a case that ran to 52 ms took 1,227 s of CPU and 49 min of wall time.

The three bad inputs were caught:

===============================  ==================================================================================
Bad input                        First failures
===============================  ==================================================================================
``+bad=count``                   three FAS words in error lost frame, so loss of frame was shown, framing errors read 3 against 2 in image A and both sinks, and one alarm second, both events and the interrupt appeared where none were expected
``+bad=circuit``                 the near and far sinks of circuit 2 showed LOS, LOS, loss of frame and both alignments of circuit 0 were never seen, alarm seconds moved on circuit 2 and not on 0, and ``CIRCUIT_EVENT`` read 0x4 and 0x40004
``+bad=early``                   LOS and loss of frame were seen 28.6 us after the shifted start, before the bound of 124.0 us
===============================  ==================================================================================

In the ``+bad=early`` run every other check of the E1 LOS by zeros scenario passed, which is the scenario's first result with the true timeline for all but the two declaration times. LOS cleared between 121.6 and 127.5 us after the first good bit (bound 124.0 to 133.3 us), frame alignment came back between 1,104 and 1,110 us, and the multiframe between 5,123 and 5,129 us after frame alignment (bound 3,375 to 5,132 us, which is 41 frames). Image A counted no framing, CRC or far-end block error, matching both sinks, one line alarm second, and image B one egress alarm second. ``CIRCUIT_EVENT`` read 0x1 in image A and 0x10001 in image B, both interrupts were raised, image B's egress and the far sink showed LOS, image B never sent AIS, and no other counter of either image moved.

Of the full set, ``e1_framing`` (48 checks) and ``e1_ais_rai`` (49 checks) pass. Two cases fail and stay in as misses:

- ``e1_los``: after the stopped clock, LOS cleared 8,081 to 8,087 us after the clock restarted (bound 8,000 to 8,126 us), but frame alignment was not yet seen 3,249 us after LOS cleared, past the 4,096 bits (2,000 us) that the framer bench allows for imitations of the FAS. The multiframe then followed within 41 frames. After LOS by zeros the same search took 1,104 to 1,110 us. The specification gives no upper bound for a search that takes imitations, so the bound is ours, and the cause is not found.
- ``ds1_ais``: image A counted 4 framing errors where both sinks counted 2. The line monitor lost frame twice, so it took a false phase after the AIS and counted its FPS errors, as the notes allow and as the framer bench saw on clean ESF lanes.

``e1_errors``, ``ds1_los`` and ``ds1_errors`` were still running when this was written. The runner writes their verdicts to ``build/top_faults/results-all.txt``.

Not covered by these cases
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ESF yellow alarm needs 256 data-link bits (64 ms) to be declared and 1 s to clear, and SF, E1 basic frame and the 915-of-1,000 CRC-4 rule are not run.
- The late side of a time bound (a read sampled past the bound that does not yet show the change) has not been seen to fail on its own. The ``+bad=circuit`` input fails the same checks as never seen. The far sink's move count, its payload errors, the sending AIS check and the clean second have not been seen to fail either.
- Time is resolved to one SPI read (6.1 us, 12 E1 bits or 9 DS1 bits), so a change up to one read early or late can pass.
- ``second_tick`` is forced inside the images, so the register bank's own tick and ``SECONDS`` are not exercised.
- The runs are far too long for the CI set. ``ci`` is the shortest useful set, about 25 min of CPU per case, and is meant for a nightly run.
