Design review
=============

The plan was reviewed before any design work by readers who had no part in it, working concrete cases through it and recomputing its budgets. A second reading of the plan against the requirements added four cases. Changes that we made to the architecture while building it were reviewed the same way, mostly by running the bit-exact model and the Murphi models against the rule in question. Every finding below held for the plan or for our first version of a rule, and each names the test or run that covers it, or is marked open until that exists.

Severity is high where a circuit can slip, lose data or raise an alarm in ordinary service, and medium where it needs a rare event or affects only Ethernet traffic or a budget.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Both Ethernet ports at line rate write 1.97 Gb/s and reads at 500 Mb/s take 0.46 Gb/s, 2.44 Gb/s against 2.24 Gb/s at 70% efficiency. The receive FIFOs fill in under 1 ms and frames of every class are lost at the MAC, class 7 included.
     - high
     - Classification in the receive path, and each receive FIFO refuses classes from the lowest up, which caps writes at 1.78 Gb/s (specification, Ethernet path).
     - MAC testbench ``class_drop`` (drops ordered by class against the ladder) and ``line_rate`` (no refusal while the reader keeps up), queue review test ``throughput_class_drop``, SDRAM testbench ``efficiency`` (97% at 1,518 bytes). The top-level line-rate case and the full-length throughput run are open.
   * - DR-2
     - At 10 MHz a register in another clock domain needs 96 to 130 ns from the last address bit to MISO, against 100 ns.
     - medium
     - Turnaround byte, MISO launched on the detected SCK edge, every readable register with a ``core_clk`` copy (interface, SPI host interface).
     - Host testbench ``spi_registers``, ``spi_registers_odd`` and ``spi_random`` at 10 MHz with the slowest phase, and the counter bank tests, which read every counter (Ethernet counters included) 5 cycles after the read is issued. Every Ethernet register and counter is a ``core_clk`` copy.
   * - DR-3
     - SDRAM read data captured on the shifted clock and moved to ``mem_clk`` is a 32-bit crossing that nothing times.
     - medium
     - Every SDRAM I/O register on ``mem_clk``, the shifted clock only on the clock pin through ODDRX1F.
     - Top smoke test (clock phases, the 187.5 degree SDRAM clock and I/O registers), the SDRAM interface budget with the part's assumed figures (note SDRAM controller and interface), the SDRAM testbench's phase sweep. The routed report shows no path from the shifted clock into logic, which has only the clock pin's ODDRX1F as its load.
   * - DR-4
     - ``P`` = 781 at 50 Mb/s is not a multiple of four, and ``P`` = 6,250 at 400 Mb/s has no margin for two 50 ppm clocks.
     - medium
     - ``P`` a multiple of four and at least 200 ppm under capacity (specification, Profile ladder).
     - Modem model capacity check and its self-test, which fails on an oversized frame.
   * - DR-5
     - A step that raises the modem latency by up to 1 ms leaves up to nine frame slots empty. A short loss-of-frame rule then sends AIS at an ordinary step, or a narrow window passes the residual to every output.
     - high
     - Tracker indexed by frame counter, absorption window, loss of frame at ten missing frames around a switch, ``R`` latched at the smoothed instant and the error formed when the frame lands.
     - Model fade with a 1 ms rise and a 1 ms fall, co-simulation of the RTL against the model, recovery cases ``lof-window`` and ``window-steady``.
   * - DR-6
     - A table may move the header, so after an outage across a step the far end reads the header at the old offset and AIS outlasts 2 s.
     - high
     - Header fixed at bytes 0 to 15, and the frame length names the profile when headers are lost.
     - Mapper and demapper testbench with every header of a countdown corrupted. Top-level link loss with a step inside it.
   * - DR-7
     - A host rewrite of the active list gives about 20 frames of half-new layout, and a list changed at one end is found only at the next step into it.
     - high
     - One shared table copy, active and pending lists write-protected, list CRCs in rotation, mismatch refused and alarmed.
     - Murphi run-list model, host testbench ``list_protected_write``, ``list_unlock`` and ``hs_refused`` (mismatch refused at both ends), top-level case ``list_mismatch`` (mismatch alarmed at both ends before any step, the modem's requests refused, no bit error).
   * - DR-8
     - One bad symbol loses the confirm of a step, so the FPGA sends 7,808-byte frames into a 6,248-byte profile. A second request during a countdown can rewrite the announcement.
     - high
     - Control words with sequence number and CRC-8, repeated until acknowledged, an absolute switch frame, an announcement never changed.
     - Murphi handshake model, link testbench ``link_lanes`` (corrupted and repeated words), host testbench ``hs_*`` tests, top-level short case with steps both ways.
   * - DR-9
     - A ``mem_clk`` reset clears only the memory-side pointers, so done commands replay and the core reads phantom class-7 data.
     - medium
     - Every crossing FIFO holds both sides not ready and clears both pointer sets; a ``mem_clk`` reset declares the rings lost.
     - Crossing FIFO testbench with a reset of either side alone and an access in the first cycle after it. The queue model's memory reset, queue testbench ``reset`` (a ``mem_clk`` reset in mid-traffic with every lost frame counted by class), SDRAM testbench ``reset``, MAC testbench ``rx_reset``, ``tx_reset`` and ``core_reset``. At the top level the short two-image Ethernet case resets ``mem_clk``, ``eth_tx_clk`` and each PHY receive domain alone in mid-traffic, with the ring losses counted by class and a preamble in the first cycle after each receive reset, and the smoke case in CI resets one receive domain in each image; the short case is a listed miss for its refusal count order only (Ethernet test plan).
   * - DR-10
     - At 50 Mb/s with 16 MB of class 0 queued, class 7 is refused while class 0 sits unserved.
     - medium
     - Fixed 4 MB rings per class and thresholds on total occupancy that rise with the class.
     - Queue testbench ``admission`` (class 0 saturated first, then class 7: class 0 refused at its threshold, class 7 admitted until its own, every admitted frame sent).
   * - DR-11
     - A table copy per side needs 14 blocks at ten profiles against 12.
     - medium
     - One shared table copy, four blocks at eight profiles and five at ten.
     - Out-of-context runs of the mapper, table and demapper with ten profiles: 12 block RAMs and 6,590 LUTs (run record of the circuit path timing). The ten-profile build of the whole design has not been run.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A step up with the modem latency falling by 1 ms makes the frames catch up at link rate for about 20 frames, well past a ten-frame window, and the tracker follows the rest as drift, moving every output by hundreds of unit intervals.
     - high
     - The window closes only after eight steady arrivals and at least 32 frames past the switch, and the modem model delivers in order at link rate.
     - Model scenario ``latency-fall``, which fails with the plan's window (2,048 UI) and passes with ours. Recovery case ``window-steady``.
   * - DR-13
     - One lost radio frame leaves the buffer 256 bits short, so the output slips and the loop is pulled by the same amount.
     - high
     - Each container carries its circuit's running bit count modulo 64 with the count code, and the demapper writes exactly the missing number of fill bits.
     - Model scenario ``lost-frame``, which slips with the fill rule off. Mapper and demapper testbench with missing frames.
   * - DR-14
     - The modem acknowledges a switch frame but the acknowledge is lost until the frame has passed, so the modem switches while the mapper sends the old profile's frame.
     - high
     - The modem switches only at a frame whose header names the new profile, and the FPGA abandons a frame whose acknowledge has not arrived 16 frames before it.
     - Murphi runs ``handshake-old-rule`` (counterexample with the old rule) and ``handshake`` (pass), replayed by the host testbench as ``old_rule_accept_lost``, with ``hs_accept_tick`` and ``hs_accept_late``.
   * - DR-15
     - A step selects a run list that the far end has started to rewrite, because the far report is up to 3 ms old.
     - high
     - Unusable mask and its acknowledge in the headers, write access only after 32 acknowledging headers, a 64-frame hold after the lock.
     - Murphi runs ``runlist-old-rule`` and ``runlist``, replayed by the host testbench as ``runlist_old_rule``, with ``list_unlock``.

Changes made while building
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - With the smoothed timeline ahead of the arrivals, a 2 ms target fill leaves no margin after a 1 ms latency rise.
     - high
     - Target fill ``V`` of 3 ms, with the delay recomputed at 4.14 ms against 10 ms (specification, Budgets).
     - Model fade with the 1 ms rise, no underrun.
   * - DR-17
     - AIS was removed before the reader reached bits written after the anchor, so 596 stale bits went out at start-up and after every link loss.
     - high
     - Landing passes start 16 frames after the anchor, with the anchor half a frame from the arrivals.
     - Model fade (the first record shows the failure, the second its absence). Recovery case ``anchor``.
   * - DR-18
     - Counts modulo 2^20 put the reader 16,384 bits off after an outage longer than 256 ms, because 2^20 is not a multiple of the buffer.
     - medium
     - Counts modulo 589,824, eight times the buffer.
     - Recovery case ``long-loss``, model fade with a 0.5 s loss.
   * - DR-19
     - Three lost frames declared loss of frame, because the instants fell a few cycles before the arrivals.
     - medium
     - Instants half a frame from the arrivals and limits of five and eleven instants.
     - Model scenario ``lost-frame``, recovery case ``lof-missing``.
   * - DR-20
     - A second switch announced only while the first window was open was lost, and its latency change declared loss of frame.
     - high
     - A later switch extends the open window.
     - Model scenario ``step-pair``, recovery case ``window-extend``.
   * - DR-21
     - A link return during a latency catch-up anchored the timeline on bunched frames, which led to stale output and a second loss of frame.
     - medium
     - The tracker anchors only on four steady arrivals and keeps a recent switch across the anchor.
     - Model scenario ``fall-at-return``, recovery cases ``hunt`` and ``hunt-old-switch``.
   * - DR-22
     - In the handshake model, a modem answer that outlived a cancel, a stale far acknowledge and a mismatch report older than the rewrite each broke the protocol.
     - high
     - The modem drops an unsent answer once its frame passes or it is cancelled, the near end clears the far acknowledge when it marks a list and waits 32 frames, and marking a list invalidates its mismatch report.
     - Murphi runs ``handshake-late-answer``, ``runlist-stale-echo`` and ``runlist-hold-only``, replayed by the host testbench as ``answer_outlives_cancel``, ``runlist_stale_echo`` and ``runlist_stale_report``.
   * - DR-23
     - A far end that restarts begins its frame counter again, so every frame it sends is stale to our tracker, which never loses frame alignment. The loops then run without updates and without AIS until the buffers slip.
     - high
     - The demapper signals a frame-counter jump of more than 32, confirmed by the next good header, as a one-cycle ``link_down``.
     - ``mapper_demapper`` with a planted forward jump and a lone wrong ``FC``. Top-level case ``far_reset`` and the long case judge the far loss of frame, AIS, the anchor on the new count and the return; ``far_reset`` failed on the tracker fault of DR-32 until its fix and passes since.

Review of the Ethernet path, the counter bank and the framers
-------------------------------------------------------------

The Ethernet units, the counters in block RAM, the framers and the tracker's keep bound were read against the requirements and the specification by a reader who had no part in them, with small simulations of the cases in question.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - A ``core_clk`` reset alone during SDRAM traffic. The controller finishes its bursts into the restarted queue manager, a stale read's last word is taken as a release (``used`` goes from 0 to 4,095 and the prefetch credit never opens again), and a stale completion moves ``commit`` past ``write``. Ethernet output stops until a ``mem_clk`` reset. The controller also took words of the emptied write-data FIFO for the writes it held, and later writes lost their words to them.
     - high
     - A ``core_clk`` reset also resets ``mem_clk`` (specification, Resets). The queue unit drops a release or completion for a slot that is not being read or written. The controller sees the reset by ``rdata_space`` = 0 or by a write beat that finds no word, drops every write it holds, masks the beats of a write whose row is open, posts no completion for them and takes a word only while ``wdata_valid`` is high (note SDRAM controller and interface).
     - Queue review tests ``reset_read_core_alone``, ``reset_write_core_alone`` and ``ready``, which failed with words taken from the empty FIFO before the controller's defence.
   * - DR-25
     - The receive FIFO's class test counted the previous, still draining frame as occupied, so back-to-back 1,518-byte class 0 frames lost every second frame with the SDRAM empty.
     - medium
     - Class 7 needs 2,004 bytes free and a lower class ``c`` 4,008 + 192 x (6 - ``c``), room for its own frame and a class 7 frame behind it, so the frame in the reader never causes a refusal (specification, Ethernet path).
     - MAC testbench ``line_rate``, which failed with the old ladder.
   * - DR-26
     - With ``Q``\ :sub:`7` = 30 MB a full class 6 ring leaves class 7 only 2 MB, because a ring holds at most 4 MB.
     - medium
     - ``Q``\ :sub:`7` resets to 32 MB (specification, Ethernet path).
     - Host testbench ``spi_registers`` (reset values). The arithmetic is in the specification.
   * - DR-27
     - One bit error in a GFP core header also lost the next, error-free frame, because the frame found in hunt was not delivered.
     - medium
     - The frame whose header is found in hunt is delivered, judged by its FCS.
     - Queue review test of one core header error under load.
   * - DR-28
     - Two frames of prefetch, with reads waiting behind queued 2,000-byte writes, let only 679 of 1,339 small class 7 frames leave in 3 ms at profile 0 while 73% of the Ethernet bytes were idles.
     - medium
     - Reads pass queued writes in the SDRAM controller.
     - Queue review throughput test at profile 0.
   * - DR-29
     - The event collectors' rate argument left out the time an input waits for its channel, so a burst of bad control words during link error reports can merge several events into one count. Under full load on the counter bank, one flag per input counted 665 of 5,000 bad control words and 20 of 205 frame events per input.
     - medium
     - Each collector input keeps a saturating count of 5 bits, and an offer carries the whole count as its amount. The largest count under the specification's rates is 16 (note Host counter bank).
     - Counter bank test ``collectors``: the circuit core's collectors, merge and slices at the fastest event rates with every channel loaded, every event counted, largest count 14. The planted fault ``amount_of_one`` makes it fail.
   * - DR-30
     - The queue unit's ``rx_ready`` was high in the first cycle of ``core_rst``.
     - medium
     - ``rx_ready`` is gated by the reset.
     - Queue review test of ``rx_ready`` in reset.
   * - DR-31
     - The specification's SDRAM budget took the class drop as the limit of the writes, where the controller's measured efficiency makes it a shed of last resort.
     - medium
     - Budget rewritten with the controller's 97% at 1,518 bytes and 64% at 64 bytes (specification, Budgets).
     - SDRAM testbench ``efficiency``.
   * - DR-32
     - A far core reset 25 ms into the two-image bench gave a second loss of frame. The tracker takes each residual against an instant written about ten frames earlier, so the fast gear's loop has a largest root of 1.012 to 1.019 and an anchor that keeps a period 1.8 ticks or more off swings into sixteen outliers. The model's fade never anchors again within 0.25 s of an earlier anchor, so it did not show this.
     - high
     - The residual is taken against the current timeline in the specification, the model and the RTL (note Frame tracker loop delay).
     - Top-level cases ``far_reset`` on ``tb_top`` (CI) and ``tb_core``, model scenario ``far-reset`` (19 losses of frame with the earlier rule, none with this one), directed co-simulation case ``residual-timeline``, and the full fade co-simulated at ac43d0b with no mismatch.
   * - DR-33
     - The static placer never converged on some seeds. Two block RAMs of one memory share every input but their data, start within a tile of the die centre and then see the same forces, so eight such pairs stayed stacked and held the block RAM overlap at 15.1% until the flow stopped the seed.
     - medium
     - The floorplan gives every block RAM its site (floorplan note).
     - Place-and-route record of a1ac34d: every seed converges in 529 to 532 iterations, seed 2 among them.
   * - DR-34
     - The worst ``core_clk`` and ``mem_clk`` paths of the whole design crossed units in one cycle: the queue manager's admission into its total adder, the counter bank's grant into an event collector's flags, the resets' long routes from the clock and reset unit into the queue manager's selection and the SDRAM controller, and the queue manager's selection through a receiver's read logic into its FIFO block RAM.
     - medium
     - The admission threshold is registered and the total's sums formed beside it, every counter stream and each MAC frame stream passes a register slice, and the Ethernet side and the queue unit's memory side take their resets from flip-flops of their own.
     - Place-and-route records of 8ffaf80 and a1ac34d, and the run that follows them; queue, host, Ethernet core and two-image benches.
   * - DR-35
     - Each ECLKSYNCB ``STOP`` was a LUT of two one-hot state flip-flops of the edge clock start sequence, which can glitch low at the step from STOPPED to DIVIDING while the divider leaves reset, so the word clock could restart out of step with its edge clock.
     - high
     - ``STOP`` and the divider reset come from flip-flops of their own.
     - Clock crossing check (``flow/crossings.py``), which fails the three ``STOP`` rows on 8ffaf80; smoke test with the edge clocks' release.
   * - DR-36
     - PLL A took its reference from G2 across the die on 33 general routing wires (6.7 ns), with its jitter not characterized.
     - medium
     - PLL A moves to the upper-left site on a reference pin of its own (A4) on the dedicated path; PLL B keeps G2.
     - Pin check rule that each reference reaches its PLL's reference multiplexer (two bad plans), and the routed pad-layer slice that fails with the reference on another pin (pins, clocks and resets note).
   * - DR-37
     - The RGMII and modem receive delay cells were built with no taps, because Yosys passes ``DEL_VALUE`` 0 and nextpnr takes it over ``DEL_MODE``, which left the RGMII receive hold 0.397 ns short.
     - high
     - The delay values are set outright (39 and 11 taps).
     - I/O timing budget on the routed design (I/O budget note).
   * - DR-38
     - One inverted bit in a run of D0.0, D1.0, D2.0 or D4.0 on a lane. The receiver took the running disparity from the ones of the whole code, so a code with five ones in two unbalanced sub-blocks kept a lane out of step, and every such code after the error was counted as a disparity error (251 for ten inverted bits in the loop bench).
     - medium
     - The disparity after each sub-block comes from the sub-block (specification, Modem link).
     - Codec bench: every symbol at both disparities with each bit inverted, followed by every symbol twice and two idles, one or two symbols flagged. Loop bench ``link_loop``: one and then ten inverted bits, one or two errors each.
   * - DR-39
     - Payload that imitates the ESF framing pattern gave a false alignment, which could raise a service fault on a clean egress line, an alarm with no line fault. One shared DS1 search served one monitor at a time, so a waiting monitor could need up to 1.9 s.
     - high
     - Each DS1 monitor keeps its own table of F-bit phases in block RAM, and an ESF candidate must pass two CRC-6 checks in a row before frame alignment is declared (specification, Framers).
     - Framer bench: sixteen lanes with steady imitations searching at once from reset and after a link return, no alarm; planted copies without the confirmation and with one CRC-6 check fail. Line fault case ``ds1_ais``.
   * - DR-40
     - The E1 search checked one FAS candidate at a time, so a true FAS word was passed over while an imitation in the payload was checked, and reframe took up to 13,800 bits (3.2 ms after LOS cleared at the top level).
     - medium
     - The search checks up to eight candidates at once and reframes within 1,030 bits (since replaced, DR-46).
     - Framer bench with all lanes searching at once; planted copy with one candidate fails. Line fault case ``e1_los``.
   * - DR-41
     - One broken idle column dropped the link's deskew, and ``link_down`` followed the deskew state, so the tracker declared loss of frame and every circuit went to AIS for about 2.8 ms. A receiver reset did the same, and a reset over 2 us also cleared the clock activity count and set ``clock_lost``.
     - high
     - ``link_down`` follows only the clock loss and the modem's ``LINK`` report, and the activity count has no reset (modem link note).
     - Unit bench ``link_state`` (idle errors on every lane, receiver resets in and between frames); pin-level cases ``idle_error`` and ``receiver_reset``.
   * - DR-42
     - After a core reset with the forwarded clock stopped, the activity synchronizer's rise from its reset value was taken as a toggle and cleared ``clock_lost`` for 2 us.
     - low
     - A toggle counts only from the third core cycle after the reset.
     - Unit bench ``link_state``: the clock stopped at each of 16 counts, then a core reset, and a receiver that is never clocked.
   * - DR-43
     - The transmitter's lanes reset their disparity to minus although the reset comma leaves it at plus, so the far receiver counted one disparity error per lane after every transmitter reset.
     - low
     - The disparity resets to plus.
     - Unit bench ``link_disparity`` from the comma of every reset on.
   * - DR-44
     - Control word copies fell due while the transmitter held them behind a frame, queued in the crossing and left back to back, some after their ``ACK``. The crossing's level falls when its output register is loaded ahead of demand, so a rule that waited for an empty crossing still let a second copy in behind a waiting one, and both were dropped and counted at the ``ACK``.
     - medium
     - A copy enters only when no earlier copy waits in the crossing, followed by the crossing's count of words the transmitter has not taken, the repeat timer runs once the transmitter has taken it, and a copy whose ``ACK`` has arrived is dropped unsent.
     - Unit bench ``link_repeats``: copies at least 7.9 us apart, none later than 0.4 us after the ``ACK``, and ``repeats`` against the copies of each message, with an ``ACK`` withheld across three frames; two-image case ``repeat_hold`` (``make long``) at the modem and over SPI.
   * - DR-45
     - ``rings_ready`` showed 1 about 1 us after a reset, during the SDRAM's 200 us power-up.
     - medium
     - The flag also waits for the controller's power-up, through a registered flag and a two-flop synchronizer.
     - Ethernet core case ``rings_ready`` against LOAD MODE at the SDRAM pins; two-image case ``rings_ready`` over SPI.
   * - DR-46
     - The E1 search took the first candidate to pass FAS, NFAS bit 2 and FAS, so an imitation ending at NFAS bit 5 behind 00 in time slot 31 won about one search in 64 and then lost frame with a service fault, and a ninth FAS-like word could push the true one out of the eight slots. A rule that set aside the leader's NFAS imitations let a false leader running from the NFAS word into time slot 1 (Sa5 to Sa8 at 0011, or Sa8 at 0) set the true phase aside on a clean line.
     - high
     - Every phase is followed in the search table, nothing is set aside, and alignment is declared when one clean phase is left and it has passed FAS, NFAS and FAS, found by the count and sum of the completed phases (line framer note).
     - Framer bench cases ``e1_imitation``, ``e1_crowd``, ``e1_random`` and ``e1_spare_bits`` on line and egress monitors, each search judged at the bit that G.706 over every phase gives; planted copies that take the first completed phase or put the imitation rule back fail; ``tests/framer/e1_search.sh`` over fifteen NFAS contents.
   * - DR-47
     - Alignment waited for one clean phase to be left, so a payload that imitates the FAS in every double frame (time slot 1 at all ones with Sa4 to Sa8 at 00110, or 11011000 with 00000) kept a second phase clean for good, and the monitor never aligned on a clean, legal signal.
     - high
     - The search counts its double frames, and from the 15,873rd bit takes the first completed clean phase to pass its FAS word, so every search aligns by the 16,384th bit, on either phase where two pass for good (specification, Line framers).
     - Framer bench case ``e1_steady`` on line and egress monitors, each search judged at the bit and on the phase that G.706 over every phase with the limit gives; ``tests/framer/e1_search.sh`` with the two steady contents; planted copies without the limit and with a limit of 15 double frames fail.
   * - DR-48
     - On grade 7 the committed seed missed ``core_clk`` and ``mem_clk`` at 1839086. The demapper's stamp queue followed the frame tracker to row 23 while its ring writer stayed by the ring in row 81, so the path from ``stamp_count`` through ``rx_ready`` crossed the die twice in a cycle, and the flip-flop that resets the queue unit's memory side sat 4.9 ns from its loads. With the demapper held by its ring, the frame collector's handshake with the counter merge and the demapper's selection of ``NOM`` by circuit crossed the die in the same way, and the host bank's counter grant and read selection ran from the counter slices in row 30 to the bank in row 66.
     - medium
     - Regions for the memory reset flip-flop, for the demapper and for the host bank with its counter slices, the last two taking each LUT by the registers it drives (floorplan note); a register slice between the frame collector and the merge; the demapper registers the circuit modes.
     - Place-and-route records of afaea67 on grades 7 and 8; counter bank case ``collectors`` with the slice; the circuit path and top-level benches in CI.
