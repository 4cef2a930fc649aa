Ethernet path tests
===================

The SDRAM controller and the queue unit are tested against our own model of the SDRAM part and against benches written from the specification, the interface note and the note Queue pointer pipeline. Only the ports and their timing were taken from the units themselves. Both benches run in Verilator with the real pad layer (``sdram_pads``), our ``ODDRX1F`` model and the synthesis library's I/O registers, and put their build products in ``build/sdram_tests/``.

SDRAM part model
----------------

``tests/models/sdram_model.sv`` is the specification's assumed 8M x 32 SDR part: four banks of 4,096 rows of 512 columns, CAS latency 3 and bursts of eight. It is clocked by the SDRAM clock pin, so every command and data word crosses the pad registers and the clock phase exactly as on the board. The bench models the phase explicitly: ``tests/models/sdram_board.sv`` derives the shifted PLL output as a fixed delay after each ``mem_clk`` edge and feeds it to ``sdram_pads``, whose ``ODDRX1F`` drives the pin (see SDRAM clock phase in the unit benches). We did not use ``clock_reset`` and the PLL model, because the phase is a fixed setting of the PLL table and a delay keeps the benches free of the PLL's lock time. ``+sdram_phase_ns`` moves the edge.

Read data is driven with output timing, so a capture at the wrong ``mem_clk`` edge reads a wrong word:

======  ======  ==========================================================
Figure  Value   Meaning
======  ======  ==========================================================
tAC     5.4 ns  a word is valid this long after the edge before its own
tOH     2.7 ns  a word holds this long after its edge, then junk is driven
tLZ     1.0 ns  the bus is driven from this long after the edge before a burst
tHZ     5.4 ns  the bus is released this long after the last word's edge
tIS     1.5 ns  setup of command, address and DQM
tIH     0.8 ns  hold of command, address and DQM
======  ======  ==========================================================

These are figures of a typical 100 MHz part, assumed for the model only. With them and the board delays of the benches, the first word of a READ is in ``dq_in`` six ``mem_clk`` cycles after the controller registers the READ (one pad register out, CAS latency 3 and the capture register), with 2.9 ns of hold at the capture edge.

Checks
~~~~~~

Every check fails the run with its name. The timing limits are the specification's (tRCD, tRP and tRC of 18, 18 and 60 ns, a refresh every 7.8 us) and, where it gives none, those of a typical part.

================  ===========================================================================
Check             Fails when
================  ===========================================================================
``trcd``          a READ or WRITE comes less than 18 ns after its bank's ACTIVE
``trp``           an ACTIVE, REFRESH or mode set comes less than 18 ns after a precharge of its bank, auto precharge included
``tras``          a bank is precharged less than 42 ns after its ACTIVE, or stays open more than 100 us
``trc``           two ACTIVEs of one bank, or a REFRESH and the next ACTIVE or REFRESH, are less than 60 ns apart
``twr``           a bank is precharged less than two clocks after its last write data
``trrd``          two ACTIVEs of different banks are less than 12 ns apart
``tmrd``          any command follows a mode set within two clocks
``refresh``       more than eight refreshes are owed at one per 7.8 us, counted from the end of power-up (at most eight pulled in count)
``power_up``      a command other than NOP comes before a precharge of all banks 100 us after power-up with a NOP and CKE high before it, or an ACTIVE, READ or WRITE comes before two refreshes and the mode set
``mode``          the mode register asks for other than sequential bursts of eight with burst writes
``cas_latency``   the mode register asks for a CAS latency other than 3
``bank_state``    a READ or WRITE to an idle bank or one with an auto precharge pending, an ACTIVE of an open bank, a REFRESH or mode set with a bank open
``write_data``    a write burst edge finds the bus undriven with any DQM byte low
``contention``    the controller drives the bus while the part drives it
``input_timing``  command, address or DQM change inside the setup and hold window
================  ===========================================================================

CKE low after power-up is taken as a reset of the controller: the part expects the whole power-up sequence again and its contents are declared lost. The controller uses no power-down or self-refresh, so these modes are not modelled. A word never written since power-up reads as a pattern of its address, which never matches frame data.

The refresh rule allows postponed refreshes because an SDR part needs only its 4,096 refreshes in every 64 ms. A strict 7.8 us bound between two refreshes would fail the controller, which postpones up to three while a frame bursts (longest gap 16.2 us, never more than one owed).

Model selftest
~~~~~~~~~~~~~~

``tests/sdram/tb_sdram_faults.sv`` is a scripted command driver: power-up, then twelve rounds that open a row in every bank, write and read back two bursts per bank, close a row with an auto precharge and refresh. ``tests/cases/sdram/faults.txt`` lists 19 faults, each a change of the script that breaks one rule, with the check it must fire. ``tests/sdram/selftest.sh`` runs the good script and every fault (20 runs in about 20 s) and fails unless the good script fires nothing and every fault fires its own check. Other checks may fire as well, because a wrong command usually corrupts data too. The last run fired every check on its fault and nothing on the good script, which compares 768 words.

SDRAM controller testbench
--------------------------

``tests/sdram/tb_sdram.sv`` drives the memory-side ports as the queue unit does. Write data comes from a FIFO whose ``wdata_level`` counts every word it holds, the one at ``wdata`` included, which is how the controller reads the interface's rule that a write starts only when ``wdata_level`` >= ``command_words``. Read data goes into a FIFO of 1,023 words that drains at a chosen rate and gives ``rdata_space``. Frames carry a valid descriptor and random words, every slot is read back only after its completion, and the scoreboard checks:

- completions in command order with their ring and slot;
- every read word, ``rdata_last`` on the last word and ring and slot with it;
- once a slot is read back, its words in the part at bank ``s`` mod 4, row ``c`` x 512 + ``s`` / 4, column = word;
- no command, write word, completion or read word during ``mem_rst``, and no read word into a full FIFO;
- every check of the part model.

A request is offered during each reset, so the first cycle after the reset ends always finds one waiting. The tests set a reset request that a clocked process turns into ``mem_rst``, because Verilator does not settle logic fed by a signal that a suspended task assigns until the next edge. Checks of the ports during the reset read stale values otherwise.

======================  ======================================================================
Test                    Content
======================  ======================================================================
``frames``              400 frames of 17 to 501 words over random rings and slots, with reads
``frames_throttled``    the same with write data at 30%, read space draining at 40% and completions taken at 60%
``order``               40 triples of write, read and write of one slot, queued together
``efficiency``          64 frames of 1,518 bytes (381 words) in consecutive slots, written, read and both, then with random rings and banks
``reset``               ``mem_rst`` for 16 cycles in mid-traffic, then a 501-word write offered from the first cycle and 60 random frames
======================  ======================================================================

Results
~~~~~~~

``tests/sdram/run.sh`` runs the selftest and the five tests in about 30 s on an idle machine, most of it two Verilator builds. All pass on the controller of 3959be6. Bus efficiency is frame words over ``mem_clk`` cycles from the first command to the last completion or read word, refreshes included:

=========================================  ==========  ==========================  =========
Traffic of 1,518-byte frames               Efficiency  Rows opened behind a burst  Refreshes
=========================================  ==========  ==========================  =========
writes, consecutive slots                  97.2%       34 of 64                    32
reads, consecutive slots                   97.3%       33 of 64                    33
writes and reads alternating               96.7%       63 of 128                   68
writes and reads, random rings and banks   96.6%       51 of 128                   67
=========================================  ==========  ==========================  =========

All four are far above the specification's 70%. Every ACTIVE that did not overlap a burst followed a refresh, which closes all banks. The power-up takes 200.8 us from the end of reset with eight refreshes.

``tests/sdram/run.sh planted`` builds five copies of the controller with one fault each and fails unless the bench catches each one (about 70 s): read data taken one cycle early, ring and slot swapped in the row, a refresh every 10 us, a power-up of 50 us and a completion naming the wrong slot. All five were caught, the refresh and power-up faults by the part model.

Miss found and fixed
~~~~~~~~~~~~~~~~~~~~

The first controller (cc22cc1) failed ``reset``: it took a write data word in the first cycle of ``mem_rst`` (``FAIL tb_sdram at 227.985 us (cycle 22798): write data word taken during mem_rst, 0 cycles after it rose``), because ``wdata_ready`` followed the burst logic before its registers were reset. Its port thus accepted a transfer while its logic was in reset. The controller of 3959be6 holds every ready and valid output low during ``mem_rst``, and the same bench passes. Every other check of the test passed on both: a second full power-up, no completion or read word from before the reset, and the write offered in the first cycle after it.

Queue unit testbench
--------------------

``tests/queue/tb_queue.sv`` runs the queue unit with the real controller and the part model behind it. ``core_clk`` runs 20 ppm fast and ``mem_clk`` 30 ppm slow. Every frame offered on a receive stream carries a unique tag in its source address and a valid FCS, so it is recognized in the SDRAM write data, in the GFP stream and at the transmitter ports.

- The GFP stream taken by the mapper model is parsed from the specification before anything is changed: the core header under 0xB6AB31E0 with its cHEC, idles, the port bit, the length and the payload under the x^43 + 1 scrambler, which runs over payload bytes only. Every payload must equal its frame, FCS included.
- The stream then returns to ``eth_in`` in chunks of one to four bytes, with bit errors planted where the parser placed headers and payloads.
- Between the unit and the controller, gates let the case replays release one command or one completion at a time, and a monitor keeps the state of every slot. A slot must move free, being written, committed, being read and free again, a write must carry the frame's descriptor and bytes, and the ring must be the frame's class.
- At the transmitter ports every good frame must equal its frame without the FCS, be sent once, on its own port, and in its ring's admission order.
- Every counter increment is summed by index. Only the unit's own counters may rise.

The mapper model takes a word every cycle with a set probability, or the Ethernet words of a radio frame in one run every 9,375 cycles (47 words at 50 Mb/s). ``eth_valid`` must never drop once the stream has started. Two internal signals are read as probes: the manager's ``commit_fault`` must stay low, and the delineator's state must go from hunt to presync to sync.

=========================  ==================================================================================
Test                       Checked
=========================  ==================================================================================
``traffic``                600 frames of 64 to 2,000 bytes, both ports, all classes, offered from the end of reset while the SDRAM powers up: all admitted and sent, refusals counted by port and class, no FCS or delineation counts, at most three frames read ahead
``errors``                 bit errors in the payload of every seventh frame (each dropped and counted on its port), in the core header of every ninth frame (one loss of delineation and one bad cHEC each, at most two frames lost), then 400 words of noise (hunt, then 38 of the next 40 frames sent and the delineator in sync)
``priority``               80 frames of random classes with the mapper stopped: at most two read ahead (the prefetch credit), then the mapper sees the classes in falling order
``admission``              the design review's low-class backlog at 50 Mb/s with ``Q``\ :sub:`0` = 2 MB and ``Q``\ :sub:`7` = 3 MB: 1,200 class 0 frames, then 800 of class 7 with more of class 0; the total stops at exactly 1,024 and 1,536 slots, no class 0 frame is admitted above its threshold, and every admitted frame is sent
``reset``                  ``mem_rst`` alone for 16 cycles in mid-traffic with two frames read ahead and both ports offering: per class, frames offered = refused + counted lost + sent; frames written and not sent are counted lost; no frame read before the reset is sent after it; 100 or more frames sent afterwards
the three model cases       replays, below
=========================  ==================================================================================

A ring holds 2,048 slots (4 MB), and the reset thresholds are 16 to 30 MB, so one class alone fills its ring long before its threshold. The admission test therefore lowers ``Q``\ :sub:`0` and ``Q``\ :sub:`7` below a ring. The 16 MB of class 0 in the design review's case can only be reached by several low classes together.

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each case of ``tests/cases/queue/`` is read line by line, and a line that does not parse, an unknown step or a missing ``end`` fails the run (two malformed cases in ``tests/cases/queue/bad/`` must be refused). The steps map onto the bench as follows. An arrival offers a 64-byte frame of the model's queue (queue 0 as class 0, queue 1 as class 7), and arrivals of consecutive model cycles are offered together, one on each port. A memory cycle lets one command through the gate. A completion passes the gate when the model's core sees it, or just before a memory reset when the model holds it in its FIFO. A memory reset is a 16-cycle ``mem_rst``. The model's own variables are not compared, because the RTL reaches them in other cycles. An arrival step offers a new frame, which is more traffic than the model's arrival flag, since the trace lists only changed variables.

=========================  ===================================  ==================================================
Case                       Model run                            Must show
=========================  ===================================  ==================================================
``no_bypass``              ``queue-no-bypass``                  two class 0 frames taken together get different slots (slots 0, 1, 2 and 3)
``read_passes_commit``     ``queue-no-commit-check``            no read of a slot before its completion passes
``memory_reset_replay``    ``queue-half-reset``                 no completion from before the reset is committed, and every frame admitted before it is counted lost (three)
``early_completion``       ``queue-early-completion``           the read-ahead rule's counterexample (a completion before the controller's last burst, step ``early_completion`` taken as no action): no read of a slot before its completion
=========================  ===================================  ==================================================

After the steps the gates open, 20 more frames are offered and the counts must balance as in the reset test.

Results
~~~~~~~

``tests/queue/run.sh`` builds once (about 40 s) and runs the nine tests and the two malformed cases in parallel, about 60 s in all on an idle machine. All pass on the unit of d356281 with the controller of 3959be6, and the replay of ``early_completion`` passes on the current unit and controller.

============================  =============================================================
Test                          Figures of the last run
============================  =============================================================
``traffic``                   600 frames admitted and sent, 100,295 idles, three frames read ahead at most
``errors``                    29 payload errors planted and 29 frames dropped, 22 header errors and 44 frames lost, 23 entries into hunt and 24 into presync and sync
``priority``                  2 frames read ahead, then 78 in class order
``admission``                 1,032 of 1,200 class 0 frames and 516 of 800 class 7 frames admitted, none of class 0 after its threshold
``reset``                     two frames read ahead at the reset, rings ready again 200.8 us after it, 246 of 397 written frames sent and the rest counted lost
============================  =============================================================

``tests/queue/run.sh planted`` builds seven copies of the unit with one fault each (about 3.5 minutes) and fails unless the named test catches it. Each was caught on the unit of d356281:

==============================  ======================  ====================================================
Fault                           Test                    First failure
==============================  ======================  ====================================================
no read-after-write bypass      ``no_bypass``           write of class 0 slot 0 in state being written
no commit stall                 ``read_passes_commit``  read of a slot in state free
prefetch credit of three        ``priority``            three frames read with the mapper stopped
lowest class served first       ``priority``            class 0 read while class 1 has been committed 10,167 cycles
threshold compared with <=      ``admission``           class 0 filled the total to 1,025 slots
prefetched frames not counted   ``reset``               class 6: 56 offered, 3 lost, 52 sent
FCS verdict always good         ``errors``              frame with a planted payload error sent as good
==============================  ======================  ====================================================

What is not covered
~~~~~~~~~~~~~~~~~~~

- A full ring (2,048 slots of one class) is never reached, so admission against ring room is untested.
- Strict priority is checked exactly only with the mapper stopped. In running traffic a read can be decided long before the controller takes it, so the memory-side check allows 20 us.
- The prefetch credit is measured exactly only with the mapper stopped. In traffic a frame leaves the prefetch FIFO a few words before the mapper takes its end, so three are allowed there.
- The transmitters' FIFOs are not modelled: ``wr_*`` is taken as it comes.
- Both ports at line rate into the receive FIFOs, profile steps during traffic and ``core_clk`` resets are not run here.

Weaknesses found
~~~~~~~~~~~~~~~~

- ``rings_ready`` rises 0.2 us after the resets, about 200 us before the SDRAM has finished its power-up. Frames admitted meanwhile wait in the command FIFO.
- A header error loses its own frame and the next one, because the frame found in hunt is not delivered in presync.
- With a bus fault in an early version of our model, the SDRAM returned a corrupt descriptor and the unit of 6d799b5 sent a core header with a length of 14,301. The unit of d356281 drops a frame whose descriptor disagrees with its words, and no bench here plants such a fault.

Queue review tests
------------------

``tests/queue_review/tb_queue_review.sv`` runs the queue unit with the real SDRAM controller, ``sdram_pads`` and the part model, as the queue unit testbench does, but adds the top level's reset tree and a model of the receive FIFOs. It was written from the specification, the note Queue unit and the note SDRAM controller and interface, and reads no internal signal of the unit.

- ``core_rst`` and ``mem_rst`` come from two ``reset_sync`` instances fed by a registered request in ``core_clk``, so both assert asynchronously and release in their own clocks. With ``mem_clk`` taken along, a core reset also asserts ``mem_rst``, as ``clock_reset`` now does. ``+core_alone`` leaves ``mem_clk`` running.
- A receive FIFO shows a frame only once it is complete and holds 8 KB. It refuses a frame that does not fit, or with ``+class_drop`` a frame of class ``c`` when fewer than 2,000 + 768 (7 - ``c``) bytes are free at its first byte. Its frames are lost at a core reset, and it shows nothing during one, except in the ``ready`` test.
- The GFP stream is parsed at the mapper, checked against the frames and returned to ``eth_in`` in groups of one to four bytes, 2,100 bytes late so that every frame's tag is known before its core header leaves. A core reset clears the parser, the scrambler reference and the bytes on the way back.
- Every frame carries a tag and the number of core resets before it (its epoch). A frame of an older epoch seen on the GFP stream or at a transmitter port fails the run, and so do a frame sent twice, with other bytes or on the wrong port, a word at ``wr_*`` outside a frame, a write word taken by the controller while ``wdata_valid`` is low, ``ring_used`` above 2,048 or ``total_slots`` above 16,384, and ``eth_valid`` low from the third cycle after the core reset's release.
- ``rx_ready`` must be low at every ``core_clk`` edge that samples ``core_rst`` high, on both ports and in every test.
- The counter stream is summed by index and cleared with the core reset, as the host's counters are.

=================================  ===================================================================================
Test                               Checked
=================================  ===================================================================================
``reset_read``, ``reset_write``    traffic of random frames on both ports until 40 frames are sent and 8 slots are in use, then a 16-cycle core reset requested at the first READ (or WRITE) burst without auto precharge at the controller's outputs, so inside a frame. A frame is shown in the first cycle after the reset. After 400 frames in all, the queues drain: every frame shown after the reset is sent byte-exact, ``total_slots`` and every ``ring_used`` are 0, and no ring loss, FCS or delineation count rose
``..._core_alone``                 the same with ``mem_clk`` left running, which shows the unit's own defence
``header_error``                   480 random frames, the mapper at 35% so frames follow each other without idles, one random bit of every fourth core header flipped (120 headers): only those frames are lost, the frame after each is sent, losses of delineation and bad cHEC each equal the damaged headers, and no FCS error is counted
``throughput``                     profile 0, the mapper taking a word every third cycle for 1,804 words of every 9,375 cycles. Port 0 receives 2,000-byte class 0 frames back to back at 1 Gb/s (16.16 us each), port 1 a 64-byte class 7 frame every 2.24 us, for 3 ms. No class 7 frame is refused by its receive FIFO or at admission, the class 7 ring stays at 64 slots or fewer, every class 7 frame is sent, and the idle share of the Ethernet bytes is printed
``throughput_class_drop``          the same with the class drop in the receive FIFOs, which passes only every second class 0 frame to the unit
``ready``                          frames stay visible on both ports through the board reset and eight core resets, four at random and four while a port hands over frame words, alternately with and without ``mem_clk``
=================================  ===================================================================================

The class 7 bound follows from the profile. A class 7 frame can wait for the silent 3,963 cycles of a radio frame and for two class 0 frames already in the prefetch FIFO, 1,503 cycles each at a word every third cycle. That is 6,969 cycles (92.9 us), in which 41.5 class 7 frames arrive. The bound of 64 leaves about 49 us more for reads that wait behind class 0 writes in the controller.

Results on the RTL of f7c34ea
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/queue_review/run.sh --commit f7c34ea`` builds the bench on the RTL of that commit (about 50 s) and runs the eight tests in parallel, 54 to 127 s in all depending on the load of the machine. Six fail.

==========================  ======  ======================================================================================
Test                        Result  First failures
==========================  ======  ======================================================================================
``reset_read``              pass    317 frames sent after the reset
``reset_read_core_alone``   fail    ring 4 uses 4,095 slots 1.8 us after the reset, the unit takes only 135 frames in 5 ms, 44 slots stay in use, a ring loss is counted
``reset_write``             fail    ``rx_ready[1]`` high in the first cycle of ``core_rst``, otherwise as ``reset_read``
``reset_write_core_alone``  fail    ``rx_ready[1]`` high in a cycle of ``core_rst``, 95 write words taken from the emptied write-data FIFO, the unit takes only 154 frames in 5 ms, 42 slots stay in use after the drain
``header_error``            fail    none of the 119 frames behind a damaged header is sent, and 44 frames with no planted error are dropped for their FCS and counted (21 and 23 on the two ports)
``throughput``              fail    the class 7 ring grows by about 220 slots a millisecond (219, 439 and 659 at the peaks of the three milliseconds), and 73.30% of the 173,188 Ethernet bytes are idles although the queues held frames in all but 4 bytes of them
``throughput_class_drop``   pass    class 7 ring at most 58 slots, idle share 36.95%, 93 of the 186 class 0 frames refused by the receive FIFO
``ready``                   fail    ``rx_ready`` high in six core resets, 253 write words taken from an empty write-data FIFO, ring 6 at 4,095 slots and a frame from before a reset sent after it
==========================  ======  ======================================================================================

The runs with ``mem_clk`` taken along pass except for ``rx_ready``, so only the ``..._core_alone`` runs show the ring table fault. ``throughput_class_drop`` does not fail at this commit, because the receive FIFO's class drop halves the class 0 load before it reaches the unit: a complete 2,000-byte frame waiting in the FIFO leaves 6,188 bytes free when the next one starts 160 ns later, below the 7,376 that class 0 needs. Its idle share of 37% is the only sign of the fault there, and the test prints it without judging it.

Results on the RTL of b9de9b0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue manager of 1a89053 drops completions and read words that its table does not expect and holds ``rx_ready`` low in reset, and the delineator of b9de9b0 delivers the frame behind a header found in hunt. On b9de9b0 five tests pass, 96 s in all.

==========================  ======  ======================================================================================
Test                        Result  Figures or first failures
==========================  ======  ======================================================================================
``reset_read``              pass    317 frames sent after the reset
``reset_read_core_alone``   pass    318 frames sent after the reset
``reset_write``             pass    311 frames sent after the reset
``reset_write_core_alone``  fail    the unit takes only 154 frames in 5 ms after the reset, 42 slots stay in use, 6 frames counted lost by a ring loss
``header_error``            pass    all 119 frames behind a damaged header sent, 360 frames in all
``throughput``              fail    as on f7c34ea, class 7 ring at 659 slots and 73.30% idles
``throughput_class_drop``   pass    as on f7c34ea
``ready``                   fail    ``rx_ready`` low in all 163 reset cycles, but after the first core resets alone no port hands over frame words for 20,000 cycles
==========================  ======  ======================================================================================

So the faults of header delineation and ``rx_ready`` are fixed at b9de9b0. A core reset alone during a write still stalls the unit, and profile 0 throughput is unchanged, since neither the controller nor the read path has changed yet.

Results on the RTL of 17f57ca
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the controller of e6b5aa7, whose reads pass writes that wait for their data, six tests pass. ``throughput`` keeps the class 7 ring at 52 slots at most (52, 48 and 51 in the three milliseconds) with an idle share of 28.01%, and ``throughput_class_drop`` at 48 slots with 15.34%.

Two fail, both after a core reset alone:

- ``reset_write_core_alone``: from 531.752 us, the cycle after the reset, the controller goes on taking the words of the write it had started from the write-data FIFO, which the reset has emptied (``write word taken from an empty write-data FIFO``). Frames with unknown tags then reach the GFP stream, none of the 400 frames offered after the reset is sent, and 2 slots stay in use.
- ``ready``: a frame with an unknown tag on the stream, a frame from before a reset sent after it, and then no frame words handed over for 20,000 cycles. ``rx_ready`` is low in all 163 reset cycles.

``tests/queue_review/run.sh planted`` runs three bad inputs and fails unless each is caught (about 60 s). All three were caught on a working tree that passes ``throughput``: a class 7 threshold of 0 (``counter 0x3b7 ... rose by 1340, expected 0``), a class 7 bound of 20 (``class 7 ring reached 52 slots, bound 20``) and a copy of the encapsulator whose ``eth_valid`` needs two words held (``eth_valid low in a running GFP stream``). The checks of the other tests were seen to fail on the RTL of f7c34ea, as above.

Not covered here:

- The run after the controller's fix is still to be recorded.
- The reset tree is modelled with ``reset_sync`` and a registered request. ``clock_reset`` and its 8-cycle stretch are not simulated, and the core reset lasts 16 cycles.
- The transmitters and their FIFOs are not modelled, and the MAC receivers only by their FIFO's class drop and store-and-forward timing.
- The idle share at profile 0 has no pass limit.

SDRAM clock phase in the unit benches
-------------------------------------

The SDRAM, queue and queue review benches share one board model, ``tests/models/sdram_board.sv``. It holds ``sdram_pads``, the traces of the Ethernet core and two-image benches (``tests/top_eth/sdram_traces.sv``) and the part model, and it raises ``sdram_clk_shifted`` a fixed delay after each ``mem_clk`` edge. The delay is ``SDRAM_CLOCK_EIGHTHS`` eighths of the 1.667 ns VCO cycle. Each run script reads that parameter from ``rtl/top/clock_reset.sv`` and passes it to Verilator as a define, so the benches follow the shipped setting. A build with the define missing or empty fails. They now run at 25 eighths (5.208 ns, 187.5 degrees) with 4.5 ns from every output register to the part, the clock pin included, and 0.5 ns back. Before this change they ran at 270 degrees (7.5 ns) with the part straight on the pads. ``+sdram_phase_ns``, ``+sdram_out_ns`` and ``+sdram_back_ns`` still override the phase and the delays, and ``BUILD`` moves a run's build folder.

The simulation cells switch at the clock edge and have no setup or hold, so the read capture is decided by where the word sits around the fourth ``mem_clk`` edge after the READ leaves its pad register (the controller's ``READ_DELAY`` of 5 counts from its own output register):

===========================  =====================  ==================  =================
Board                        SDRAM clock at part    First word at pins  Past capture edge
===========================  =====================  ==================  =================
270 degrees, bare pins       7.5 ns                 32.9 to 40.2 ns     0.2 ns
187.5 degrees, with delays   9.708 ns               35.6 to 42.9 ns     2.9 ns
===========================  =====================  ==================  =================

Times are from the pad register's edge, with the model's tAC of 5.4 ns and tOH of 2.7 ns.

The queue bring-up bench (``tests/queue_bringup/``) answers the queue unit's memory-side ports from a store of its own. It has no controller, pads or SDRAM pins, so the phase does not apply to it.

Results
~~~~~~~

Every case keeps its checks. The controller is cycle-based, so the figures did not move with the phase:

====================================  =======================  =======================
Run                                   270 degrees, bare pins   187.5 degrees, delays
====================================  =======================  =======================
SDRAM model selftest                  20 of 20 runs            20 of 20 runs
SDRAM tests (five)                    5 pass                   5 pass
SDRAM efficiency, 1,518-byte frames   97.2, 97.3, 96.9, 96.8%  97.2, 97.3, 96.9, 96.8%
SDRAM ``phase_off``                   none                     fails as it must
Queue tests (eight), bad cases (two)  10 pass                  10 pass
Queue ``traffic``                     600 sent, 95,201 idles   600 sent, 95,201 idles
Queue review tests (eight)            8 pass, no listed miss   8 pass, no listed miss
Queue review ``throughput``           52 slots, 28.01% idles   52 slots, 28.01% idles
Queue bring-up                        pass                     pass, bench unchanged
====================================  =======================  =======================

The first column is the committed benches before this change, run on the same RTL. The ``throughput`` figures are the largest class 7 ring and the idle share of the Ethernet bytes.

A sweep of the ``frames`` test over the phase, with the delays above, passes from 2.5 to 9.0 ns. At 2.25 ns and below the capture takes every read word wrong, and from 1.5 to 2.25 ns the part model sees no fault. From 9.25 ns the part's input hold check fails, because the command changes 0.75 ns after its clock edge. The routed budget's window is 5.144 to 8.577 ns on grade 8 (I/O timing budgets, SDRAM). The simulated one is wider because the delays are fixed and the cells have no setup or hold.

``tests/sdram/run.sh`` keeps one case at a phase that must fail. ``phase_off`` runs ``frames`` with the SDRAM clock 2.0 ns after ``mem_clk`` and passes only if the bench fails on read data with no part model failure. It does so with 196,587 bench errors:

::

    FAIL tb_sdram at 201.225 us (cycle 20122): ring 0 slot 0 word 0 read fff7ffbf, written 00080040

With the phase of that case set to 5.208 ns in a copy of the script, the bench passed and the case printed ``FAIL phase_off: the early SDRAM clock was not caught``, so its verdict was seen to fail.

The planted faults of all three benches are caught at the new phase (five of five, seven of seven with the one below, and three of three). ``threshold_inclusive`` no longer applied after the queue manager compared the total with a threshold registered in stage 2 (7be1ba2). The same fault now turns ``total[14:9] < stage2_threshold`` into ``<=``, which lets the total run up to 511 slots past the threshold, and ``admission`` catches it (``class 0 filled the total to 1192 slots, its threshold is 1,024``).

Not covered
~~~~~~~~~~~

- Only one set of delays is simulated (4.5 ns out, 0.5 ns back). The budget's 3.0 ns output time and its round trip of 0.6 to 1.2 ns are not run.
- The shifted clock is a delay of the board model. ``clock_reset`` and its PLL model run only in the two-image benches.
- The Ethernet core bench still wires its pads, traces and part model itself, and could use ``sdram_board`` instead.

MAC testbench
-------------

``tests/eth/tb_mac.sv`` puts one port (``PORT`` = 1) of ``mac_receiver`` and ``mac_transmitter`` on ``rgmii_pads`` with our ``IDDRX1F``, ``ODDRX1F`` and ``DELAYG`` models, and the ``mdio_master`` on a bus shared with the PHY model. The bench stands in for the queue unit and the counter bank. It reads the receive FIFO with a random ``frame_ready``, writes the transmit FIFO as the delineator does, and takes counter increments with a random ``count_ready`` (70%). As the bank does, the counter model clears in the ``core_clk`` reset and holds ``count_ready`` low in reset and for 512 cycles after it, and a test can stall either stream after a set number of increments. In every test both streams' ``count_valid`` must be low from the second cycle of each ``core_clk`` reset to its last. The first cycle is not checked, because the units clear ``count_valid`` at the first edge in reset. Every stimulus of a unit port is driven from a clocked process fed by a queue, because Verilator does not settle logic behind a signal that a suspended task assigns. The clocks are 75 MHz + 20 ppm, ``eth_tx_clk`` + 40 ppm and the PHY's RXC - 100 ppm.

RGMII PHY model
~~~~~~~~~~~~~~~

``tests/models/rgmii_phy.sv`` is a 1000 Mb/s PHY in the delay mode that the specification assumes. Its RXC runs from its own 125 MHz source with an offset set per instance. Each nibble is driven 0.8 ns before its RXC edge and replaced by random junk 1.2 ns after it, which is the window of the RGMII timing budget in the note Ethernet MACs and MDIO, so a capture at the wrong edge or outside the window takes a wrong nibble. It sends frames with a chosen preamble length and gap, RX_ER on a chosen byte, carriers that end in their preamble, carrier extension (RX_ER without RX_DV, 0x0F) and false carrier (0x0E).

On the transmit pins it samples TXD and TX_CTL 2 ns after each TXC edge (its own delay) and fails when they change within 0.5 ns of that point. It checks seven preamble bytes, the SFD, the FCS, the 64-byte minimum, TX_ER and a gap of at least 12 bytes, and passes each frame to the scoreboard. The MDIO slave answers clause 22 reads and writes at its address from a register file, with its output 300 ns after MDC rises, the assumed worst case.

``tests/models/eth_traffic.sv`` holds the frame generator, the class maps with their reset values and the scoreboard. A frame carries a tag with its port, class code and serial number from byte 20, so every frame on the far side can be named. The scoreboard keeps expected frames per port and class, and a delivered frame must be bit for bit the oldest of its queue, or, where the test allows loss, a later one, the frames before it being counted as lost.

Tests
~~~~~

=====================  =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Test                   Checked
=====================  =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
``receive``            lengths 64 to 67, 127, 128, 1,000, 1,518, 1,522, 1,999 and 2,000, PCP 0 to 7, all 64 DSCP values of IPv4 and IPv6 and the default class, each through the reset maps and then through changed host maps (PCP reversed, DSCP scrambled, default class 5), descriptor fields and zero tail bytes; FCS errors, runts of 63, 12 and 1 bytes, oversize frames of 2,001 and 2,100 bytes, RX_ER inside a frame (also in an oversize frame and a runt with a bad FCS, counted once as RX_ER), and a carrier without SFD, carrier extension and false carrier, which count nothing
``class_drop``         reader stopped, 600 frames of 64 to 68 bytes in rotating class order, each kept exactly when the words free behind the committed frames meet the specification's ladder (501 for class 7, 1,002 + 48 (6 - ``c``) below it); the kept set delivered bit for bit once the reader runs, no lower class kept after a higher class was refused, refusals counted by class
``transmit``           frames of 20 to 1,996 bytes written at one word in three cycles (slower than the line, so only store and forward sends them intact), each sent with pad and fresh FCS; a frame with ``wr_good`` = 0 never sent; 60 frames written at full speed, every one sent or counted at + 25
``mdio``               read of the PHY's register 2, write and read back at PHY 5, a write to PHY 6, a read of an absent PHY (0xFFFF)
``rx_reset``           ``rx_clk`` reset inside a 1,500-byte frame (counted at + 5), and a preamble in the first cycle after it ends, which must be received
``tx_reset``           ``eth_tx_clk`` reset while frames are on the wire (one cut frame allowed at the PHY), a frame offered in the first ``core_clk`` cycle after it ends; sent plus counted drops equal offered
``core_reset``         ``core_clk`` reset while both directions run, ``frame_valid`` low in reset, an MDIO read in the first cycle after it ends; counts start again from zero and balance on fresh traffic
``core_reset_counts``  three ``core_clk`` resets with the bank stalled, so that each unit holds an increment when the reset starts, with further reports queued behind it: the receiver's frame count, octet count and FCS error, and the transmitter's frame count, octet count and a drop at + 25; traffic before a reset ends 1 us or more before it, and after each reset the counts must equal exactly those of the traffic started 2 us or more after it (a good frame, an FCS error, a runt, a sent frame and a drop)
``line_rate``          64 back-to-back frames of 1,518 bytes in all eight classes with the reader always ready: none may be refused
=====================  =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

After each test the counters of the bank must equal those the scoreboard derived from the outcome rule of the MAC note, including the octet counters.

Results
~~~~~~~

``tests/eth/run.sh`` builds once (about 40 s) and runs each test in its own process, under a minute in all. The class ladder changed while the bench was written, so both receivers were run:

==============  ==================================================================  =====================================================================
Test            Receiver of 6fc6bd5, the first ladder (2,000 + 768 (7 - ``c``))      Receiver of da92a02, the specification's current ladder           
==============  ==================================================================  =====================================================================
``receive``     pass, 203 frames delivered, every counter equal to the scoreboard   pass
``class_drop``  pass, 71 frames kept in 1,566 words, 329 refused                    pass, 88 frames kept in 1,566 words, 512 refused
``transmit``    pass, 37 of 72 frames sent, 35 counted at + 25 (4 KB FIFO full)     pass
``tx_reset``    pass, 8 sent, 5 counted, the frame after the reset among them       pass
``line_rate``   FAIL, 7 of 8 class 0 frames refused with the reader always ready    pass
==============  ==================================================================  =====================================================================

``mdio``, ``rx_reset`` and ``core_reset`` passed on both. ``core_reset_counts`` was written later and runs on the current units only, where it passes in under a second.

``tests/eth/planted.sh`` plants six faults in copies of the units, and each was caught by the named test on the last run:

========================================================  =====================  ============================================================
Fault                                                     Test                   First failure
========================================================  =====================  ============================================================
class 3 threshold at 1098                                 ``class_drop``         a class 3 frame delivered that the thresholds refuse
PCP from byte 14 [6:4]                                    ``receive``            a frame delivered in the wrong class
gap of 10 bytes                                           ``transmit``           PHY: gap of 10 bytes before a frame
FCS bytes reversed                                        ``transmit``           PHY: bad FCS on a frame of 64 bytes
receiver's ``count_valid`` kept in ``core_clk`` reset     ``core_reset_counts``  ``count_valid`` of the receive stream high in reset (0x3A0)
transmitter's ``count_valid`` kept in ``core_clk`` reset  ``core_reset_counts``  ``count_valid`` of the transmit stream high in reset (0x3A6)
========================================================  =====================  ============================================================

Misses and findings
~~~~~~~~~~~~~~~~~~~

- ``line_rate`` failed on the first ladder. The class 0 rule asked for 1,845 free words, which leaves only 203 words above a frame that is still in the FIFO. At line rate the next frame's class is decided about 300 ns after the previous frame is committed, long before the core side has read it, so a class 0 frame after any frame longer than about 800 bytes is refused even though the write path is not backed up. The unit of 6fc6bd5 followed that rule, so the rule itself refused low classes at line rate. A probe showed 1,807 words free at the class 0 decision right after a 1,000-byte frame was committed. The specification's current ladder keeps a whole frame of room above every threshold, and the test passes on it.
- The reader holds the next descriptor in its register while ``frame_ready`` is low, so that word counts as free and the FIFO holds 2,049 words for the class rule. The bench models this.
- The transmit FIFO takes a frame only with 500 words free, so two long frames written slower than the line cannot be queued back to back; the second is dropped and counted, as the specification says.
- ``core_reset`` alone catches neither planted ``count_valid`` fault (20 seeds each), because with ``count_ready`` high 70% of the time a count is rarely waiting when the reset begins. ``core_reset_counts`` stalls the bank so that one always is.

Top-level Ethernet bench
------------------------

``tests/top/tb_top_eth.sv`` joins two whole images at their pins as the circuit bench does, with the scenario runner, the line ports, the modem model and the recovery watch, and gives each image two PHY models (100 ppm apart at the extremes), one MDIO bus with a pull-up and its own SDRAM part model behind the pad and board delays of the SDRAM timing budget (see Lost frames in the SDRAM read capture). Each port is offered frames at line rate in all eight classes by PCP, lengths of 64, 1,522 and random in between, and every 16th frame a runt or an FCS error. The far PHYs' frames go to one scoreboard per direction, which requires each to be bit-exact and in order within its port and class. Each image also reads register 3 of both PHYs through ``MDIO_COMMAND``.

``host A ethernet_verdict`` reads the counters of both images over SPI after ``SNAPSHOT``. When either image still has a frame queued, it first waits for both queues to empty and then 1.5 ms more (or the settle the case gives), so that the last frames have crossed the radio (1 ms of modem latency at most) and the far transmitters. It fails when:

- a MAC's good frames, class refusals and frames counted with RX_ER differ from the good frames offered, or its FCS error or runt count differs from those offered;
- the far MAC's sent count differs from the frames its PHY took;
- a good frame is neither delivered nor accounted for by a refusal, a ring loss, a far transmit drop or a cut by a receive reset;
- a frame of class 6 or 7 is lost beyond the refusals and ring losses of its class, the cuts of a receive reset and the drops of a far ``eth_tx_clk`` reset;
- a far transmit FIFO dropped a frame without an ``eth_tx_clk`` reset there;
- more frames were counted with RX_ER than receive resets were made;
- the queues have not emptied 30 ms after the verdict was asked;
- a queued frame was lost by class (0x03C0 + ``c``) in an image without a reset of ``mem_clk`` or ``core_clk``;
- class ``c`` was refused fewer times than class ``c`` + 1 on a port (count order).

The resets are host writes of ``DOMAIN_RESET``. ``image A reset eth0_rx`` pauses that port's offers until its PHY is idle, offers one 1,522-byte frame, sets the reset 2 us into it, so the frame is cut and counted with RX_ER, waits 10 us and for the PHY to fall idle, and clears it. The next frame's preamble is released when the receiver's own reset flip-flop falls, and the bench fails unless the PHY drives it at the first RXC edge after that. An ``eth_tx_clk`` reset lets each PHY of the image take one cut frame without a failure. The first-cycle transfers after a ``mem_clk``, ``eth_tx_clk`` or ``core_clk`` reset are made by the unit benches, where the transfer can be placed in that cycle: the SDRAM testbench ``reset``, the MAC testbench ``tx_reset`` and ``core_reset``, and the queue review cases ``reset_read`` and ``reset_write``.

``host A core_reset_pair`` judges the counters across a ``core_clk`` reset. A MAC's increment waits on its counter stream for a cycle or two at most in normal traffic, so a single reset rarely meets one. After a ``core_clk`` reset the bank holds ``count_ready`` low for 512 cycles while it clears, so the command writes ``DOMAIN_RESET`` a second time right after the first reset, and frames that end between the two leave their counts waiting when the second reset begins. No frame ends at any port of the image after the second reset, and the far image sends only idles, so the counts of those frames must be lost with the reset and every port counter must read 0 after a ``SNAPSHOT``. The command needs both images' traffic off and their queues empty. Three guards fail the case when it no longer sets up what it judges: a count must be waiting (``count_valid`` high, ``count_ready`` low) on both receivers' streams and on port 0's transmitter stream in the cycle the MACs' own reset begins, exactly five frames must have left port 0 and none port 1, the last 1 us or more before the second reset, and no frame may be sent after it. The first reset cuts a frame on the image's modem link, which the command excuses at the modem model. The queue unit's lost-frame counters (0x03C0 + ``c``) are not judged, because the specification does not fix them across a ``core_clk`` reset.

``host A window P`` closes direction A's throughput window, prints it and opens the next at profile ``P``. Between the mapper's first and last frame tick in the window, the mapper must take exactly the profile's Ethernet bytes a frame (the specification's profile table), within two words for the window's edges, and it must build no other profile. The window also prints the share of the words the mapper took while the queues held a frame that were not idles, the rate of the frames the far PHYs took, the SDRAM's words written and read as Gb/s and the share of ``mem_clk`` cycles that carried data.

``tests/top_eth/run.sh`` builds the bench in 1 to 3 minutes and runs each named case in its own process. It runs at 10 to 14 us of simulated time a second with traffic on, and at 5 to 8 under a heavy load. Cases listed in ``tests/known_misses.txt`` as ``top_eth/NAME`` count as misses only while their verdict fails on the count order alone.

==================  =================  ========================================
Case                Run by             Content
==================  =================  ========================================
``smoke``           CI                 0.3 ms of line-rate traffic at the reset profile with a receive reset in each image, drained and counted
``core_reset``      CI                 two ``core_clk`` resets of image A over SPI, the second beginning 396 cycles after the first ends, inside the counter bank's clear; ten 64-byte frames on each receive port of A run across the first reset, and a 1,522-byte and four 64-byte frames from B leave A's port 0 transmitter across it, all ending 1.6 us or more before the second reset; a count must be waiting on both receivers' streams and on port 0's transmitter stream when the second reset begins, and every port counter of A (0x0380 + 32 ``k`` + 0 to 25) must read 0 after it (1.35 ms)
``short``           ``make long``      the circuits' short case (steps, link loss and return) with 1.3 ms of traffic and a reset of ``mem_clk``, ``eth_tx_clk`` and each PHY receive domain inside it
``long``            ``make eth-long``  2 ms of line-rate traffic at the top profile, then a fade of each direction through all eight profiles down and up, a step every 4.5 ms, with 0.4 ms of line-rate traffic after each switch and a window over each profile; written by ``tests/top_eth/make_long_case.py``
``overload``        ``make long``      thresholds of 1 to 8 MB and 0.6 ms of 64-byte frames at line rate across a step from profile 0 to 6, every refusal judged in time and every counter exact (see Overload and the class ladders)
``overload_reset``  ``make long``      the same thresholds and traffic at profile 0 with a ``mem_clk`` reset in each image, so the receive FIFOs refuse by class
``prefetch``        ``make long``      profile 0, port 0 of A sends class 0 frames of 2,000 bytes back to back and port 1 a 64-byte class 7 frame every 2.24 us; over 3 ms the idle share of A's radio frames and the frames sent per class are measured at the mapper and at the far side, which must agree, every frame delivered intact and in order (35.2% idles at 907fc40, run record Egress idles at profile 0, two images at the pins, 907fc40)
``rings_ready``     ``make long``      ``SYSTEM_STATUS`` bit 3 and ``QUEUE_STATUS`` bit 16 read over SPI every 20 us after a ``mem_clk`` reset of image A alone at 0.5 ms: both must read 0 up to 0.716 ms and 1 from 0.74 ms, when the SDRAM controller has finished its power-up
==================  =================  ========================================

Results
~~~~~~~

The ``rings_ready`` case passes at 907fc40 (0.8 ms in 44 s of run). On the RTL of 33211cc, before the repair, every one of its ten ``SYSTEM_STATUS`` and nine ``QUEUE_STATUS`` reads between 0.53 and 0.71 ms found the bit set (run record Link receiver, transmitter and rings ready repairs at 907fc40). The reset command's two SPI writes (about 5 us each) and its 10 us hold release the domain at about 0.520 ms, and LOAD MODE with tMRD ends 200.6 us after a release in the Ethernet core bench, so the last read that must find 0 starts about 11 us before that point and the first that must find 1 about 19 us after it.

The ``core_reset`` case passes at eb4adbe (1.35 ms in 72 s of run, 78 s of build), with the second reset beginning 396 cycles after the first ended and 1.60 us after the last frame sent, counts waiting on both receivers' streams and on port 0's transmitter stream, and all 52 port counters of image A at 0. With ``count_valid <= 1'b0`` removed from the reset branch of ``mac_receiver``, in a copy of that tree, octets received read 128 on both ports, and with it removed from ``mac_transmitter`` octets sent read 64 on port 0. The smoke case passes at eb4adbe as well (4.153 ms in 218 s of run).

The smoke case with its two receive resets passed at 1892cc4 (4.15 ms in 891 s of run on a loaded machine). Each reset cut one frame, counted with RX_ER, and the frame after it was received. Every other good frame was delivered bit-exact and in order, with no refusal and no transmit drop.

The short case ran to its end on the tree of 835583a (19.65 ms in 2,320 s). The circuits met every verdict of the circuits' short case, through the two steps of each direction and the link loss. Its Ethernet results:

================  =========  =========  ================================  ==============================================
Direction, port   Offered    Delivered  Refused at the MAC by class       Other losses
================  =========  =========  ================================  ==============================================
A-to-B port 0     197        124        4, 4, 4, 3, 4, 3, 3, 0            ring losses after image A's ``mem_clk`` reset, one far transmit drop at image B's ``eth_tx_clk`` reset
A-to-B port 1     204        125        5, 5, 5, 3, 4, 5, 4, 0            ring losses after image A's ``mem_clk`` reset
B-to-A port 0     201        201        none                              none
B-to-A port 1     213        212        none                              one frame cut by image B's ``eth1_rx`` reset
================  =========  =========  ================================  ==============================================

Image A's ``mem_clk`` reset declared its rings lost and counted 15, 14, 15, 16, 16, 15, 3 and 0 frames of classes 0 to 7 (0x03C0 + ``c``), and no class 7 frame was refused or lost. Every loss is accounted for and every check passes, except the count order: classes 0 to 6 were refused 3 or 4 times each. While the receive FIFOs stay backed up through the SDRAM's power-up (about 200 us), the specification's ladder refuses every class below 7 once its free space falls under 4,008 bytes, and its thresholds for classes 0 to 6 are only 192 bytes apart, so the counts differ by one either way. The case is a listed miss for that check. A check on the order of refusals in time would test the ladder without that effect, and it is not written.

The first short run found two faults, both fixed before the run above. An ``eth_tx_clk`` reset that fell between two of the delineator's bursts into a transmit FIFO let the tail of the open frame through as a frame of its own, with a new and therefore good FCS (an 86-byte frame at the far PHY, 2,144 us). The frame FIFO now refuses at its commit a frame that is open when the reset handshake begins (531e982). The bench's own first-cycle check then failed because it waited for the receiver's reset to fall after the host write had returned, by which time it had fallen; the release is now watched from before the write.

The long case ran twice, at ad07b75 and on its lengthened form at 230db3b (71.6 and 73.2 ms, about 2.5 and 2 hours). Both took all 14 switches each way with no violation on any circuit, lost, refused or dropped no frame of any class, delivered every class 6 and 7 frame, and had the mapper take exactly the profile's Ethernet bytes in every radio frame of all 30 windows, 94.6 to 100% of them frames while queued. Both verdicts failed, because the counters were read with frames still queued (the full-length Ethernet run record gives the figures). The verdict has waited for the queues since 17bc363. A smoke variant that asks for the verdict at 1.85 ms, with frames still queued, read the counters at 4.53 ms and passed.

A third run at 601b969, with the drain wait, passed: 75.2 ms simulated in 2 h 7 min, every offered frame delivered, none refused or lost in any class, the counters read 2.010 ms after the verdict was asked and equal to the scoreboard, and exactly the profile's Ethernet bytes in every radio frame of all 30 windows, 96.1 to 100% of them frames while queued (full-length Ethernet run record of 601b969).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check of the bench failed once on a planted fault in a copy of the tree, with the smoke case, the ``core_reset`` case or a planted case file:

==============================================================  ====================================================  ==================================================================================================================================================================
Planted fault                                                   Check                                                 First failure
==============================================================  ====================================================  ==================================================================================================================================================================
profile 0's Ethernet bytes given as 7,212                       mapper's Ethernet bytes a frame                       ``FAIL window A profile 0: mapper took 7216 words in 4.0 frames, 7212 expected``
transmit FIFOs of 4 KB put back                                 transmit drops without a reset                        ``FAIL A-to-B port 1: 1 frames dropped at the far transmit FIFO without an eth_tx_clk reset``
a window held open across a step to profile 3                   no other profile in a window                          ``FAIL window A profile 0: the mapper built another profile inside the window``
the preamble after a receive reset held one edge                preamble in the first cycle after a receive reset     ``FAIL image A port 0: no preamble in the first cycle after the receive reset``
a listed case with other failures                               the runner's miss rule                                the rule, applied to the log of the run above, gives a failure
the drain wait cut to 0.1 ms, verdict at 1.85 ms                the queues drain before the counters are read         ``FAIL the queues did not drain within 30 ms of the verdict``
``count_valid`` kept in ``core_clk`` reset in ``mac_receiver``  every port counter reads 0 after a second core reset  ``FAIL image A port 0: octets received (0x0381) reads 128 after the second core reset, 0 expected``
the same in ``mac_transmitter``                                 every port counter reads 0 after a second core reset  ``FAIL image A port 0: octets sent (0x0387) reads 64 after the second core reset, 0 expected``
second ``DOMAIN_RESET`` write 4 us after the first, not 0.3 us  a count waits on each stream at the second reset      ``FAIL image A port 0: no count was waiting on the receiver's stream when the second core reset began``
first ``DOMAIN_RESET`` write 3 us earlier                       frames sent end 1 us or more before the second reset  ``FAIL image A: 3 and 0 frames sent on ports 0 and 1 by the second core reset, the last ending 0.05 us after it, where 5 and 0 were due more than 1 us before it``
==============================================================  ====================================================  ==================================================================================================================================================================

Before the exact test, the window check allowed one frame's words either way, and the first planted run passed with 7,212; the tolerance is now two words.

Lost frames in the SDRAM read capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frames were lost in the bench, not in ``ethernet_core``. The bench put the part model straight on the SDRAM pins, and the simulation cells of ``sdram_pads`` switch at the ``mem_clk`` edge, so the model saw every command at the ``mem_clk`` edge and its clock 5.208 ns later, and its read data reached the input register without delay. The timing budget of the SDRAM notes assumes 3.0 to 4.5 ns from the output register to the pin and 0.6 to 1.2 ns of board round trip, and it places the capture at the fourth edge after the READ on that assumption. Without the delays a read word is valid at the pins from 30.6 to 37.9 ns after the READ leaves its register, and the input register takes the bus at 40 ns, after the word has gone. Every word read back was wrong, so every descriptor failed the prefetch FIFO's length test, and each frame was dropped there and its slot released. That matches every probe of the failed run: words left the receive FIFOs, admission refused nothing, no slot stayed in use, only idles went to the mapper and the part model found no fault, because the model was never used out of its rules.

We found it with a bench of ``ethernet_core`` alone (see Ethernet core bench). Its ``bare_pins`` run reproduces the top-level symptom exactly, with all 20 frames counted in 0x03C0 + ``c`` and 5,942 idles to the mapper. The queue unit bench fails in the same way when its board model runs at 5.208 ns in place of its 7.5 ns (``+sdram_phase_ns=5.208``, ``traffic``: 600 admitted, 0 delivered, 294,816 idle words). The unit benches had passed because they run the old phase of 270 degrees on a board without delay.

The bench now places ``tests/top_eth/sdram_traces.sv`` between each image's pins and its part model. It delays every output, the clock pin included, by 4.5 ns (4.0 ns pad and 0.5 ns trace) and the read data by 0.5 ns, each change with its own transport delay. A single intra-assignment delay (``x <= #d y``) cannot be used here, because Verilator makes only one update of several that are pending at once, at the first one's time and with the last value. ``+sdram_out_ns`` and ``+sdram_back_ns`` set the delays, and ``run.sh`` passes ``TOP_ETH_ARGS`` to the simulation and builds in ``TOP_ETH_BUILD`` when they are set. No RTL was changed.

==================  ==================  ====================
Smoke case          Bare pins (before)  Pad and board delays
==================  ==================  ====================
A-to-B port 0       0 of 49             49 of 49
A-to-B port 1       0 of 51             50 of 51
B-to-A port 0       0 of 51             50 of 51
B-to-A port 1       0 of 54             54 of 54
Refused at the MAC  17 of 205           0
Transmit drops      0                   2
Verdict             fail                ``PASS tb_top_eth``
==================  ==================  ====================

The bare-pin column is the failed run above. The bench repeats it to the frame with ``TOP_ETH_ARGS="+sdram_out_ns=0 +sdram_back_ns=0"``, with the same refusals and 91 and 97 frames counted in 0x03C0 + ``c``, which is every frame admitted, and its verdict now fails on those counts. The run with delays ended at 4.13 ms after 232 s of build and 449 s of run on a loaded machine. Every delivered frame was bit-exact and in order within its port and class, the MAC counters read over SPI equal the offered frames, the far MACs' sent counts equal the delivered frames and the part models reported no fault. The two frames not delivered were dropped at the far transmit FIFOs and counted there (0x0380 + 32 ``k`` + 25), one on A-to-B port 1 and one on B-to-A port 0.

- The transmit drops were not traced frame by frame. The delineator's average rate at profile 0 is below half the line rate, but the demapper extracts a radio frame's 7,216 Ethernet bytes in one run of up to a word a cycle, four times the line rate. Three long frames of one port in such a run leave the second still in the FIFO behind the first, which is still being sent, when the third asks for its 500 free words, so the third is dropped. The core bench shows the same with its loop taking a word in every cycle (one drop in 19 frames) and none at the Ethernet share of profile 0 spread over the cycles. Pacing the delineator's writes to the line rate, or a transmit FIFO that holds a radio frame's Ethernet bytes, would remove these drops.
- The smoke case still ends before the circuits are in service, so its circuit verdicts are empty.

Ethernet core bench
~~~~~~~~~~~~~~~~~~~

``tests/ethernet_core/tb_ethernet_core.sv`` runs one ``ethernet_core`` with both ports on PHY models through ``rgmii_pads``, its SDRAM behind ``sdram_pads``, the traces above and the part model, and a loop that takes the GFP stream through the mapper's register slice (``stream_register``) and returns each word taken as the demapper's next four bytes. Port ``k``'s frames therefore come back on port ``k``. Traffic is that of the top-level bench. The bench sums the counter streams of channels 3 to 6 and checks at the end that every good frame is delivered bit-exact and in order, or refused or dropped and counted, that the MAC counters equal the offered frames, that the sent counters equal what the PHYs took, that no queue counter from 0x03C0 to 0x03CA moved, that no slot is in use and that the stream in front of the mapper never dropped its valid once the rings were ready.

===============  ========================================================================  ==============================================
Run              Content                                                                   Last result
===============  ========================================================================  ==============================================
``profile0``     150 us of traffic, the mapper takes a word in 19% of the cycles, no loss  53 of 53 frames delivered
``full_rate``    100 us of traffic, the mapper takes a word in every cycle                 37 of 37 delivered (36 and a transmit drop before d55d07c)
``bare_pins``    40 us of traffic with no pad or board delay and no loss allowed           must fail, 0 of 20 delivered, all counted lost
``rings_ready``  power-up and three resets, 40 us of traffic once the rings are ready      passes at 907fc40, below
===============  ========================================================================  ==============================================

``rings_ready`` (``+rings_check``) decodes LOAD MODE REGISTER on the SDRAM pins (``cs_n``, ``ras_n``, ``cas_n`` and ``we_n`` low, ``cke`` high) in ``mem_clk``. ``rings_ready`` may read 1 only from tMRD (2 clocks) after the first such command since the last ``mem_clk`` reset, and it must rise within 20 us of that point. A ``mem_clk`` reset may take 8 core cycles (110 ns) to reach the flag. The run releases the resets, then resets ``mem_clk`` alone, ``core_clk`` with ``mem_clk`` as the reset tree does, and ``core_clk`` alone, after which the flag must return within 20 us without a new LOAD MODE. After each release 40 us of traffic is let in as soon as the flag reads 1, as a host that waits for it would, and the queues are drained, so the end checks also require that no frame was refused or lost.

At 907fc40 the flag rises 200.63 to 200.65 us after each memory release and every frame is delivered. On the RTL of 33211cc, before the repair, the flag read 1 about 0.1 us after every release, and the traffic let in was refused at the MACs and lost at the next memory reset (run record Link receiver, transmitter and rings ready repairs at 907fc40). The case was seen failing on copies of ``ethernet_core`` outside the tree with the flag held at 0 (not ready 400 us after each release) and with a synchronizer of 2,000 stages (ready 227.3 us after the release, more than 20 us late).

``tests/ethernet_core/run.sh`` builds it in about 85 s and runs the three first cases in parallel in about 55 s. With ``rings_ready`` added, the script took 32 s on two cores, its build included, and ``rings_ready`` simulates 0.76 ms in about 8 s alone. With the output delay swept at 0.5 ns back, the capture fails up to 1.5 ns and passes from 2.0 to 7.0 ns, so the simulated window opens at 2.5 ns of total delay, below the budget's least 3.6 ns. The simulation cells have no setup or hold, so the sweep does not test the budget's margins.

Overload and the class ladders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No case above refuses a frame for lack of room, except the short case at its ``mem_clk`` reset, where the check compares counts. The two overload cases judge every refusal when it is made, against the ladder and the occupancy of that moment.

``host A watch_ladder 1`` first reads ``CLASS_THRESHOLD`` of both images back over SPI and fails unless each equals what the case wrote. From then on the bench watches two decisions:

- *Admission.* In every ``core_clk`` cycle in which stage 2 of ``queue_manager`` holds an enqueue, the bench takes the class (``stage2_queue``), the port (``stage2_source``), the total occupancy (``total``), the ring's ``used`` (``stage2_entry.used``), the ring loss (``losing``) and the decision (``admit``). The frame must be admitted exactly when no ring loss runs, its ring holds fewer than 2,048 slots and the total is below ``Q``\ :sub:`c` x 512 slots, with ``Q``\ :sub:`c` as written.
- *Receive FIFO.* In the ``rx_clk`` cycle of each class test (``classify_decide``), the bench takes the frame's class and the FIFO's free words behind its last committed frame (``free_words``) from two cycles earlier, which is the figure the test uses. The note Ethernet MACs and MDIO allows that age because it can only understate the room. The frame must be refused, as ``refused`` shows a cycle later, exactly when that figure is below 501 words for class 7 or 1,002 + 48 (6 - ``c``) for class ``c`` (the specification's 2,004 and 4,008 + 192 (6 - ``c``) bytes).

A frame refused by either test must also find every lower class refused at the same occupancy, which is the specification's rule that the lowest classes are refused first. The probes are the queue unit's observation signals of the note Queue unit and the receiver's own registers. The thresholds come from the specification and from the registers the case wrote, never from the RTL.

``host A overload_verdict`` runs the verdict above with exact accounting in place of the count order. The bench matches each class test to the frames offered on its port in sending order, so it knows which refusals fell on good frames. For every port and class, the MAC and admission refusal counters read over SPI (0x0380 + 32 ``k`` + 8 + ``c`` and + 16 + ``c``) must equal the refusals the probes saw, the frames offered must equal those delivered plus those refused, and every frame the scoreboard skipped or still waits for must be a refused one. Every admitted frame, those of classes 6 and 7 included, is therefore delivered. The case gives a settle of 0.6 ms after the queues drain, because its modem latency is the model's 0.3 ms.

``overload.txt`` writes thresholds of ``c`` + 1 MB for class ``c`` in both images, steps both directions from profile 0 to 6 and offers 64-byte frames at line rate on all four ports from 3.95 to 4.55 ms, with the usual runt or FCS error in every 16th frame. The step to profile 6 takes effect at 4.38 ms, inside the traffic. The radio carries 106 such frames a radio frame at profile 0 and 14 at profile 6, against 2.8 million good frames a second offered per image. Both directions step back to profile 0 at 8.50 ms and the queues drain there. ``overload_reset.txt`` writes the same thresholds and offers the same traffic at profile 0 from 1.0 to 1.8 ms, with a ``mem_clk`` reset of each image at 1.3 ms, and reads the counters with the plain verdict less its count order.

Results
^^^^^^^

``bash tests/top_eth/run.sh overload`` passed on the RTL of 0337ebc (10.77 ms in 933 s at 12 us/s on a loaded machine, after a build of about 4 minutes on two cores), and with the same counts on 8608d05 (888 s). The four ports gave the same figures, because both images get the same frames in the same order:

=====  =======  ====================  ==================  =========
Class  Offered  Refused at admission  Refused at the MAC  Delivered
=====  =======  ====================  ==================  =========
0      112      69                    0                   43
1      112      23                    0                   89
2      112      0                     0                   112
3      112      0                     0                   112
4      112      0                     0                   112
5      111      0                     0                   111
6      111      0                     0                   111
7      56       0                     0                   56
=====  =======  ====================  ==================  =========

The order in time, from the log of image A (image B within two slots and a microsecond):

::

    4.191 ms: image A refuses class 0 at admission for the first time, 519 slots in use
    4.377 ms: image A builds profile 6
    4.450 ms: image A refuses class 1 at admission for the first time, 1033 slots in use

Every one of the 4 x 838 good frames was decided as the ladder has it, and every counter equalled the probes. Image A admitted class 0 up to 509 slots in use and refused it from 519 (threshold 512), and class 1 up to 1,020 and from 1,033 (threshold 1,024). The total peaked at 1,268 slots, below class 2's 1,536, so no class 2 frame or above was refused. The total reached 519 slots 241 us after the traffic began at profile 0, which is 2.15 million frames a second more than the mapper read. No receive FIFO refused a frame: the SDRAM wrote 64-byte frames of both ports at line rate while the mapper read at profile 0, although the specification's SDRAM budget expects the memory to manage only about 1.9 million frames a second in all at this length. The receive FIFO ladder is therefore exercised only by ``overload_reset``.

``overload_reset`` passed on the RTL of 0337ebc (3.93 ms in 456 s). Class 0 was refused at admission from 516 slots before the reset. Image A's ``mem_clk`` reset at 1.30 ms then backed its receive FIFOs up, and they refused the classes in order, each at the first test that found fewer words free than its threshold:

::

    1.342 ms: image A port 0 refuses class 0 at its receive FIFO for the first time, 1269 words free
    1.347 ms: image A port 0 refuses class 1 at its receive FIFO for the first time, 1167 words free
    1.354 ms: image A port 0 refuses class 3 at its receive FIFO for the first time, 1082 words free
    1.362 ms: image A port 0 refuses class 5 at its receive FIFO for the first time, 1048 words free
    1.373 ms: image A port 0 refuses class 6 at its receive FIFO for the first time, 997 words free

Classes 2 and 4 were first refused on the frame after those of classes 1 and 3, with the same free space. No class 7 frame was refused anywhere. Every class test of the four FIFOs and every admission matched the ladders. On A-to-B port 0 the receive FIFO refused 39, 36, 35, 33, 33, 31, 29 and 0 frames of classes 0 to 7, and the ring loss took 84, 110, 110, 110, 96, 88, 5 and 0 queued frames of image A by class. Five class 6 frames in each image, and two class 7 frames in image B, went with the rings, which the specification allows at a ``mem_clk`` reset.

Seen to fail
^^^^^^^^^^^^

We ran the case on the RTL of 8608d05 with ``+plant_ladder=0:4``, which makes the watch judge class 0 against 4 MB while the images hold 1 MB, and stopped it after the traffic. All 368 refusals failed, each of class 0 as a decision against the ladder and each of class 1 as a refusal below a lower class's threshold:

::

    FAIL image A  refused class 0 at 519 slots in use (ring 84), threshold 2048 slots
    FAIL image A refused class 1 at 1033 slots in use, where class 0 would be admitted

The double space of the first line came from two string literals of different lengths in one conditional, since fixed. A planted fault in a copy of the RTL of 0337ebc, with the queue manager taking the threshold of class 7 - ``c`` for class ``c``, failed ``overload_reset`` from the first class 7 refusal on, both as a decision and as an order, with 626 decisions against the ladders by the end of the run:

::

    FAIL image A refused class 7 at 514 slots in use (ring 8), threshold 4096 slots
    FAIL image A refused class 7 at 514 slots in use, where class 1 would be admitted

The first run of ``overload`` also failed in the watch, without a plant. It wrote the thresholds at 0.1 ms, while the bench's own MDIO check still used the SPI host, and image B did not hold the class 0 threshold that the case had written: ``FAIL image B admitted class 0 at 521 slots in use (ring 82), threshold 512 slots``, with three MDIO reads failing beside it. The case now writes the thresholds at 0.5 ms, and the watch reads them back before it starts.

The case runs for about 15 minutes and builds in about 4, so it belongs with ``make long`` and not in CI. ``overload_reset`` takes about 8 minutes and goes with it.

Not covered by these cases:

- The traffic is the same in both images and on both ports, so the four ports give one sample. The refusal at a full ring (2,048 slots of one class) is never reached.
- The admission thresholds 1 MB apart are the finest the register allows, so at most two admission tiers are reached in the time the drain allows (the total reached 1,033 slots and class 2 starts at 1,536).
- The receive FIFO ladder is judged only during a ``mem_clk`` reset, where the rings are lost and the accounting is the plain verdict's.

What is not done
~~~~~~~~~~~~~~~~

- The modem latency of the long case is 0.3 ms at every profile, because its latency lines at time 0 are overwritten by the modem model's start-up.
- The link loss of the short case comes after its traffic has drained, so no frame is on the radio when the link is lost.
- The first-cycle transfer after a ``mem_clk``, ``eth_tx_clk`` or ``core_clk`` reset is made in the unit benches, not at the top level.
- The short case still checks the refusal order by counts and fails it (listed). The check in time runs in the two overload cases only.
- The counter identity per class is not exact at the top level, because transmit drops and ring losses are not counted per port and class.

