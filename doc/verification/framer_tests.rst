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
- E1 alignment on a random payload may come later than the sink's, whose search looks back over bits from before a restart, and is bounded by 4,096 bits. Both monitors of a DS1 lane align after a loss within the reframe time of the specification's Line framers section (4,632 bits for SF, 31,266 for ESF), and DS1 lanes search at the same time as each other.
- A DS1 alignment that is lost again within eight multiframes is a false alignment, and any false alignment fails the run at its end.
- Counters of framing, CRC and E-bit errors against the planted counts and the sink's counts, read from the counter stream, which is held off in one cycle of four and for 400 cycles every 50,000.
- Line and egress alarm seconds in every cycle against the notes' rule applied to the status each monitor shows. The bench follows the bank's slot sequence, so it knows which visits close a second. At each visit it sees the status that the previous visit set, and applies that visit: a closing visit counts a second if an alarm was shown since the last close, and starts the next with the status before and after the visit. A counted second must never run ahead of the rule and must arrive within 3,000 cycles, and the totals must agree at the end. ``second_tick`` comes every 200,000 cycles.
- ``alarm_change`` in every cycle against the status registers, and ``service_fault`` in every cycle against a model: an armed egress monitor whose status shows a new LOS, loss of frame, AIS or RAI while ``sending_ais`` is low. The monitor is armed at its first alignment after reset or after a restart.
- No alarm, counter increment or sink error on a clean line after acquisition. A DS1 lane counts as acquired once both monitors have stayed aligned for eight multiframes.
- No unknown status or event output, and no increment outside offsets 3 to 7 of the 16 circuits.

``tests/framer/run.sh`` builds the bench and runs it with the lane scenarios (about 100 s to build, 80 to 100 s to run, 20 million cycles), then runs the three searches and the five E1 search cases below from the same build (about 45 s for the searches and 3 min for the E1 cases, of which ``e1_steady`` took 38 s at 1839086). ``tests/framer/run.sh long`` adds the ESF yellow clear after 4,000 data-link bits, runs the clean lanes for 400,000 bits, runs the random and spare-bit E1 search cases ten times longer and ``e1_steady`` with 40 episodes a lane, adds the CRC-4 loss run below, which ``tests/framer/run.sh crc_loss`` runs alone, and ends with the bad inputs of the E1 search cases, which ``tests/framer/run.sh bad`` runs alone. ``FRAMER_BUILD`` names a build folder other than ``build/framer_tests``. ``tests/framer/run.sh planted`` builds a copy of the unit or the source with each planted fault below and requires the bench to fail (about 15 min with six in parallel, because every copy runs to its end).

Every lane searching at once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``+hunt=e1``, ``esf`` or ``sf`` every lane takes the same mode (E1 with CRC-4 on lanes 0 to 7 and basic frame on 8 to 15, ESF, or SF). All 32 monitors search from reset. Once they have aligned and stayed clean for three multiframes, the ingress ``los`` of every lane and ``sending_ais`` of every circuit are held high for 2,000 bits and fall in the same cycle, as after a link return, and all 32 search again. In the ESF run every lane comes from ``tests/framer/imitating_source.sv``, whose payload on lanes 0 to 11 carries a steady copy of the FPS pattern at a false phase (bit 17 + 13 ``c`` of the frames that share lane ``c``'s number modulo 4), with its CRC-6 computed over the bits as sent. For each search:

- both monitors of every DS1 lane align within the reframe time of the specification's Line framers section, counted from the first bit after the start, plus two bits for the visit (4,632 bits for SF, 31,266 for ESF and 44,776 for the ESF lanes with a steady imitation), and both monitors of every E1 lane align on the true phase at the bit that G.706 over every phase gives (below, E1 search against imitations of the FAS),
- a CRC-4 lane aligns its multiframe 27 to 41 frames after its frame,
- after alignment no monitor shows LOS, loss of frame, AIS or RAI until the next planned start,
- no lane counts a framing, CRC or far-end block error, and no circuit raises a service fault in the whole run, because the lines are clean and only a false alignment would give either.

==========  ==================  ==================  ===================================
Run         From reset (bits)   After the return    Bound (bits)
==========  ==================  ==================  ===================================
E1          1,014               1,026               due bit of G.706 over every phase
SF          4,441               4,561               4,632
ESF         27,214              30,423              31,266 (lanes 12 to 15)
ESF         41,111              39,687              44,776 (steady imitation, 0 to 11)
==========  ==================  ==================  ===================================

The figures are the slowest of the 32 monitors, the E1 row at 1ada979 and again at dd8d060 and 1839086, where every E1 monitor aligned at its due bit. The line and egress monitors of a lane see the same stream and align within a bit of each other.

With one CRC-6 check as the confirmation, the ESF run failed: after the return, lane 4 aligned 17,559 bits after the start on its steady imitation, whose CRC-6 matched by chance, and counted 6 CRC-6 errors on a clean line. This is why the confirmation takes two checks (specification, Line framers).

False alignment by CRC-4
~~~~~~~~~~~~~~~~~~~~~~~~

With ``+hunt=crc_loss`` every lane is E1 with CRC-4, and lane 0 gets one errored CRC-4 block in every submultiframe from the multiframe after its acquisition on. The bench numbers the checks from the C4 bit of frame 14 of the multiframe in which alignment was declared, one every 2,048 bits, and computes the 915th errored check of its window of 1,000 from the first errored one. The line monitor must declare loss of frame at that check's C4 bit or the next, must have counted one CRC-4 block error for every errored check, and must align again on the true phase at the bit that G.706 over every phase gives, counted from the bit after the loss.

The run passes (69 million cycles, 383 s at 1ada979, 786 s at dd8d060 on a loaded machine, with the same bits). The first errored check was check 2, so the loss fell at check 916, bit 1,887,744, where the monitor declared it, with 915 CRC-4 block errors counted, and the monitor aligned again at bit 886 of the search that followed, where the rule put it.

E1 search against imitations of the FAS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean E1 signal must align on its true phase and never on a phase that then loses frame. The specification's Line framers section declares alignment once a single phase remains that has passed every FAS word and NFAS bit 2 check since the start of the search, and that phase has passed FAS, NFAS and FAS. Within two FAS checks a phase that matches by chance cannot be told from the true one, so the 1,030 bits hold only when no such phase is left, and otherwise the search must wait for it to fail. The wait ends at the search limit. From the 15,873rd bit of the search, the first FAS word passed by a phase that is still clean and has passed FAS, NFAS and FAS is taken, whatever other phases are clean, so a payload that imitates the FAS for good is aligned on by the 16,384th bit, on either phase. Payload words imitate the FAS in four ways that matter here:

- When the last two bits of time slot 31 ahead of an NFAS word are 00 (with Si at 1, A at 0 and Sa4 and Sa5 at 1), the seven bits that end at NFAS bit 5 read 0011011, and their NFAS bit 2 check falls on a payload bit. Met ahead of the true word, this word passes FAS, NFAS bit 2 and FAS about once in 32.
- With Sa4 to Sa8 at 00110, 00011 or 10011, the word from NFAS bit 4 or 5 into time slot 1 reads 0011011 whenever two or three payload bits fit, and its NFAS bit 2 falls on a 1 of the true FAS word. With Sa7 and Sa8 at 00 a word from Sa7 does the same on five payload bits.
- A payload can carry more FAS-like words ahead of the true word than a search with a fixed number of candidates can hold.
- With time slot 1 fixed, a word into time slot 1 reads 0011011 in every double frame. Time slot 1 at 11111111 (idle) with Sa4 to Sa8 at 00110 gives it from NFAS bit 4, and 11011000 with 00000 gives it from NFAS bit 7. Its NFAS bit 2 is bit 4 or bit 7 of the true FAS word, always 1, so the phase stays clean for good. G.704 leaves Sa4 to Sa8 to national use and time slot 1 to the user, so the signal is legal and must still reach frame alignment (G.706, 4.1.2).

Five cases cover this with ``+hunt=e1_imitation``, ``e1_crowd``, ``e1_random``, ``e1_spare_bits`` and ``e1_steady``. Every lane then comes from ``tests/framer/e1_search_source.sv``, lanes 0 to 7 with CRC-4 and 8 to 15 basic frame, at the lane offsets above. The source sends the frame of ``framed_source`` with A and Sa4 to Sa8 from a setting (0 and 11111 unless a case says otherwise) and a PRBS payload that is seeded again for every episode, with time slot 1 from a setting where a case fixes it. It can place chosen payload bits from an anchor frame, and its CRC-4 covers the bits as sent.

An episode holds the lane's ingress ``los`` and ``sending_ais`` high, has the source place its bits, and lets ``los`` and ``sending_ais`` fall at bits of their own in frame 0 or 1 from the anchor. This starts the line monitor and, as when AIS ends, the egress monitor. The first whole FAS word after either start is the one of frame 2, so neither monitor can align before position 7 of frame 4, bit 1,031 from the anchor, which is at most 1,027 bits after its start. Bits below are counted from the anchor. The directed cases anchor at frame 8 of the multiframe, after which CRC-4 sends Si = 1 in frames 9, 11, 13 and 15.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Case
     - Input
     - What it shows
   * - ``e1_imitation``
     - 00 ends time slot 31 of frames 0, 2, 4 and 6, so an imitation ends at NFAS bit 5 of frames 1, 3, 5 and 7. Bit 7 of time slot 31 is 1 in frame 1, so the imitation passes its NFAS bit 2 check there, and 0 in frames 3 to 13, so it fails every later one. Bit 8 of time slot 31 is 1 in frames 3 to 9, where an alignment on the imitation reads NFAS bit 3, and 11 ends time slot 31 of frames 8, 10 and 12. Starts at bits 4, 64, 128, 192 or 250, two episodes a lane, watched for four multiframes, Sa6 to Sa8 drawn on lanes 3, 7, 11 and 15.
     - Alignment at the true word, where G.706 alone takes the imitation at bit 772, and then no RAI, loss of frame, framing error or service fault.
   * - ``e1_crowd``
     - 9 FAS words (even lanes) or 16 (odd lanes) in the payload of frame 0, ending at position 30 and every 14 bits after it, each with its NFAS bit 2 at 1 and a 0 at the end of its second word. Starts at bits 4, 10, 16 or 22, two episodes a lane, watched for four multiframes.
     - Alignment at the true word of frame 2 with at least nine candidates in check when it ends, and the same checks after it.
   * - ``e1_random``
     - 40 episodes a lane (400 in the long run), so 1,280 searches. Each has its own PRBS seed and starts, drawn from bits 4 to 253 in three searches of four and 4 to 508 otherwise. A = 0 and Sa = 11111 in three episodes of four, other Sa bits in one of eight and A = 1 in one of eight. Watched for two multiframes.
     - Alignment on the true phase at the due bit, and no loss of frame after it.
   * - ``e1_spare_bits``
     - As ``e1_random``, with A = 0 and Sa4 to Sa8 at 00110, 00011 or 10011 in three episodes of four and at 11100 or 00000 in the fourth.
     - Alignment on the true phase at the due bit, then no loss of frame, framing error or service fault, where the search with the imitation rule of 85d4a16 took the NFAS word's imitation.
   * - ``e1_steady``
     - Lanes 0, 2, 4 and 6 (CRC-4) and 8, 10, 12 and 14 (basic frame) take the two steady imitations in alternate episodes, time slot 1 at 11111111 with Sa4 to Sa8 at 00110, or 11011000 with 00000, A = 0 and a PRBS payload elsewhere. Odd lanes send time slot 1 at 11111111 with Sa at 11111, which imitates nothing. 6 episodes a lane (40 in the long run), so 192 searches, with starts drawn as in ``e1_random``. Watched to bit 23,127, and a search not aligned by bit 18,000 fails.
     - Alignment at the due bit on the due phase, by the 16,384th bit of the search on an imitating lane, then no loss of frame, framing error, LOS or AIS, RAI where the taken phase has its A bit, and the service fault that this RAI gives.

For every search the bench requires:

- loss of frame 40 cycles after the start, which shows the restart,
- alignment at the due bit defined below, with the status showing it at that bit or the next, and on the due phase, that is with the position and frame that the monitor gives the next bit equal to those that phase gives it (the line's own, unless the search limit took another phase),
- no loss of frame, LOS, AIS or RAI from alignment to the end of the watch, or with A = 1 RAI at the A bit of the fourth NFAS word read after alignment or the bit after it (bit 2,818 for an alignment at bit 1,031, and whole double frames later for a later one). On a phase that the limit took, A is read from the line where that phase has it, 251 bits after the alignment. Both steady imitations find a 1 of the true FAS word there, so RAI is due 1,787 bits after their alignment,
- no framing error counted by the line monitor over the episode, no CRC-4 or far-end block error unless the line monitor is on a phase that the limit took, which reads its CRC-4 and E-bits from other bits of the line, and no service fault from the egress monitor, or exactly one (for RAI) where its A bit is 1,
- multiframe alignment 27 to 41 frames after the alignment, on a CRC-4 lane aligned on the true phase and watched for 42 frames after it.

The due bit comes from G.706 over every one of the 512 phases of the double frame, run on the last 32,768 bits sent on the lane (``tests/framer/e1_reference.svh``). As the line framer note describes the search, a phase is checked every 256 bits, at the last bit of its FAS word and 256 bits later at the Sa8 bit of its NFAS word, whose bit 2 lies six bits back, and a check counts once its seven bits follow the first bit of the search. The due bit is the first bit at which the true phase has passed FAS, NFAS bit 2 and FAS and every other phase has failed a check, and the due phase is then the true phase. From bit first + 15,872 on, where the first bit of the search is bit first, the due bit is also the first bit at which a phase that is still clean and has passed FAS, NFAS and FAS passes its FAS word, and that phase is the due phase, the true one or another. To know the first bit of each search, the bit at which it declared alignment and the position it then gave the next bit, the bench follows the bank's visits: a bit that arrived before a slot's visit is taken at that visit and decided two cycles later. The same judgement applies to the E1 lanes of ``+hunt=e1`` and to the realignment of the CRC-4 loss run, and ``tests/framer/e1_search.sh`` applies it in its own bench (``tests/framer/tb_e1_search.sv``).

The bench also checks its own input. Its G.706 search with every candidate and no limit on their number, counting only words that lie wholly after the start, must pass the true word in every search. In ``e1_imitation`` exactly one other candidate must pass ahead of it, the imitation at bit 772, and in ``e1_crowd`` none, with every placed word still in check when the true word ends. ``e1_random`` fails if no search met an imitation that passes ahead of the true word and is shown wrong by bit 1,031, ``e1_spare_bits`` if no search had to wait beyond the 1,030th bit for a phase that matched by chance, and ``e1_steady`` if no search was decided at the search limit or none of those took the imitation, because they would then not have exercised the search.

At 1839086 every case passes, every alignment at its due bit on its due phase:

======================  ========  ======  ======  =====================  =====  =============
Case                    Searches  Failed  Checks  Slowest alignment      Mean   Beyond 1,030
                                                  (line, egress bit)
======================  ========  ======  ======  =====================  =====  =============
``e1_imitation``        64        0       1,056   1,029, 1,028           923    0
``e1_crowd``            64        0       1,056   1,029, 1,028           1,019  0
``e1_random``           1,280     0       10,081  1,254, 1,277           906    11
``e1_spare_bits``       1,280     0       10,081  2,541, 2,699           915    23
``e1_steady``           192       0       1,928   16,127, 16,123         8,453  96
``e1_random`` long      12,800    0       96,481  1,777, 1,735           908    120
``e1_spare_bits`` long  12,800    0       96,481  2,719, 2,817           916    311
``e1_steady`` long      1,280     0       10,134  16,133, 16,133         8,456  646
======================  ========  ======  ======  =====================  =====  =============

The first four cases, short and long, give the figures of dd8d060 again. In ``e1_steady`` every search of an imitating lane was decided at the search limit, 96 searches (13 taken on the true phase and 83 on the imitation), and 640 in the long run (95 and 545), none later than bit 16,133. Every monitor on the imitation declared RAI where the bench expected it, and every egress monitor on it raised one service fault. The other six searches beyond bit 1,030 in the long run are searches of the odd lanes, which waited for a phase that matched by chance.

Alignment bits are counted from the first bit of the search, which is bit 1. The due-bit check failed on the framer RTL of 1ada979, whose search kept the first completed phase as its leader and, when a phase that matched by chance led and failed a check only after the true phase had passed its own, took the true phase only at its next check: 3 bits late behind the word that ends at NFAS bit 5, which fails at its NFAS check, and 250 to 254 bits late behind a word into time slot 1, which fails at its FAS check (8 of 1,280 searches in ``e1_random``, 22 in ``e1_spare_bits``, 102 and 277 in the long runs). A failure line reads:

.. code-block:: text

   FAIL circuit 7 egress e1_spare_bits 1: aligned at bit 1408 of its search, G.706 over every phase gives bit 1154 (the true phase passed at bit 896 with other phases still clean (1), the last of them ending its FAS word at position 265 of the double frame) (start at bit 135, frame 0 position 135)

On the framer RTL of 85d4a16, with its imitation rule, the same benches fail in ``e1_random`` and ``e1_spare_bits`` and pass the other cases. ``e1_random`` fails 14 searches, each aligned on the true phase but before the due bit, while the word that ends at NFAS bit 5 was still clean. ``e1_spare_bits`` fails 23 searches. Eight of them, in five episodes, aligned on the word from the NFAS word into time slot 1, two bits and a frame off the true phase, and then lost frame, with 3 to 5 framing errors on the line monitor and 1 or 2 service faults from the egress monitor, and in four episodes RAI read from a payload bit. The other 15 aligned 250 to 254 bits late:

.. code-block:: text

   FAIL circuit 8 line e1_spare_bits 28: aligned on another phase, taking the bit after bit 724 of its search as frame 0 position 42, which the line sends as frame 1 position 44; aligned at bit 724 of its search, before G.706 over every phase allows it, ...
   FAIL circuit 8 line e1_spare_bits 28: loss of frame at bit 3338, frame 13 position 10, 2527 bits after alignment
   FAIL circuit 8 line e1_spare_bits 28: RAI declared at bit 2564, frame 10 position 4 with the A bit at 0
   FAIL circuit 8 line e1_spare_bits 28: 3 framing errors
   FAIL circuit 8 egress e1_spare_bits 28: 2 service faults, 0 expected

On the framer RTL of 987cfd6, which had no search limit, ``e1_steady`` fails with 98 failure lines. None of the 96 searches of the imitating lanes aligned within the watch, the run met no steady imitation, and the 96 searches of the odd lanes aligned at their due bit:

.. code-block:: text

   FAIL circuit 2 line e1_steady 0: not aligned within 22995 bits of the start at bit 132, frame 0 position 132 (cycle 868695)
   FAIL search e1_steady: no search met a steady imitation (cycle 5181482)
   FAIL search e1_steady: no search at the limit took another phase (cycle 5181482)

``tests/framer/e1_search.sh`` in ``make long`` runs the other bench, all 32 monitors searching from random starts, over 17 contents: the 15 NFAS contents, with Sa4 to Sa8 at 00110, 00011 (with CRC-4) and 10011 among them, and the two steady imitations, time slot 1 at 11111111 with Sa at 00110 (basic frame) and 11011000 with 00000 (CRC-4). Its bench judges each search against the same reference, and counts the service faults of an egress monitor that the limit put on the imitation apart, because that phase reads RAI from a 1 of the FAS. A steady run fails if no search ended at the limit, which was seen with time slot 1 left to the PRBS (``+sa=00110 +steady`` without ``+slot1``, 128 searches, none at the limit). At 1839086 ``tests/framer/e1_search.sh 24`` gave these results, and all 17 runs pass:

=================================  ========  ===============  ============  ========  ======  ============
Contents                           Searches  Off the due bit  Beyond 1,030  At the    Worst   Mean
                                             or phase                       limit
=================================  ========  ===============  ============  ========  ======  ============
15 NFAS contents                   11,520    0                108           0         2,466   787 to 1,027
steady, 11111111 and 00110         768       0                768           768       16,130  15,999
steady, 11011000 and 00000, CRC-4  768       0                768           768       16,133  16,000
=================================  ========  ===============  ============  ========  ======  ============

In the steady runs 346 and 339 searches were taken on the true phase and 422 and 429 on the imitation, whichever of the two passed its FAS word first from the 15,873rd bit. The imitation's FAS word ends 258 or 261 bits after the true one, so no search ended later than bit 15,872 + 261. At 1ada979 63 searches in 7 of the 15 NFAS runs aligned late in the way above. On the RTL of 85d4a16 the script aligned 22 of 768 searches on an imitation with Sa at 00110 and 2 each with 00011 and 10011, and 6 of the other runs failed on the due bit, with 69 searches aligned before it. On the framer RTL of 987cfd6, which had no limit, neither steady run aligned a single one of its 768 searches within 20,000 bits.

The script's planted rows are the imitation rule put back by the patch below (``+sa=00110``), any completed phase taken, table entries from before, a window that checks bits from before the search, and, with four searches a monitor on the steady contents, the limit branch never taken and a limit of 15 double frames. At 1839086 (``JOBS=1 tests/framer/e1_search.sh planted``) the last five were caught: with no limit none of the 128 searches aligned within 20,000 bits, and with 15 double frames all 128 aligned by bit 7,938, 65 on the imitation and 63 on the true phase before the due bit, with 23 service faults on a clean line. With the patch as regenerated at 6b1ef25 all six rows are caught (``JOBS=3 tests/framer/e1_search.sh planted``).

Every check of these cases was seen to fail. The due bit, the phase, the loss of frame, RAI with A = 0, the framing error count and the service fault count fail on the framer RTL of 85d4a16 (above) and on the planted faults below, and the multiframe time failed on the eight-slot search (run record E1 frame search at b62e5ad). The RAI and service fault expected of a phase that the search limit took failed with the A bit taken reversed in ``e1_steady`` (``+bad=spare``, run by hand at 1839086), where 83 monitors on the imitation declared RAI with the A bit taken as 0 and 41 circuits raised a service fault where none was expected. The other checks fail on bad inputs of their own, each of which must give a failure line with the runner's text:

===========================  ========================================================================================================  ========================================
Bad input                    How the bench is misled                                                                                   Check that fails
===========================  ========================================================================================================  ========================================
``hold``                     ``los`` and ``sending_ais`` never fall                                                                    restart, alignment within the watch
``zeros_after_alignment``    300 zeros from bit 3,031 (``e1_imitation``)                                                               no LOS or AIS after alignment
``zeros_on_true_word``       300 zeros from bit 999 (``e1_crowd``)                                                                     true word passes its own checks
``imitation_elsewhere``      the imitation is expected one frame later                                                                 one other candidate, at bit 772
``crowd_short``              two words fewer are placed than the check expects                                                         every placed word in check
``crc_and_multiframe``       one payload bit inverted with the CRC-4 kept, and the basic-frame lanes expected to find a multiframe     no CRC-4 block error, multiframe alignment
``a_bit_reversed``           A = 1 taken as 0 and A = 0 as 1 (``e1_random``)                                                           RAI with A = 1, service fault count
``payload_of_ones``          a payload of ones, which cannot imitate the FAS (``e1_random``)                                           a search met an imitation
``offset_by_two``            the true phase and its due bit expected two bits late (``e1_random``)                                     due bit, phase
``spare_bits_on_ones``       a payload of ones (``e1_spare_bits``)                                                                     a search waited beyond bit 1,030
``steady_on_prbs``           time slot 1 left to the PRBS (``e1_steady``), so no phase matches every check for good                    a search was decided at the search limit
===========================  ========================================================================================================  ========================================

All eleven were caught at 1839086, in the long run, whose ten cases all pass, and in ``tests/framer/run.sh bad``, and the first ten at 1ada979 and dd8d060. With Sa4 to Sa8 at 00110 and a payload of ones, the word from Sa4 into time slot 1 reads 0011011 in every NFAS frame and its NFAS bit 2 is a 1 of the FAS, so it matches every check for good. In ``spare_bits_on_ones`` none of the 320 searches with that content aligned within the watch, which ends before the search limit, while the other 960 aligned at their due bit. In ``steady_on_prbs`` all 192 searches aligned at their due bit, none at the limit (slowest at bit 1,196), and the run failed only on the two lines that ask for a search at the limit.

The sinks are not used in these runs, because the seed changes with every episode. The bench reads the bank's visit counter, its pipeline stages and the monitor state it writes, so a change of those names in the bank needs the same change here. The searches start on a restart of the monitor (ingress ``los`` or the end of ``sending_ais``), not after LOS by zeros, and they are not run through the two images.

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

The first run passes. Every sink was aligned by 23.3 ms and every monitor of both images by 40.0 ms (polled each millisecond), most of the time going to the DS1 monitors, which the shared hunter then served one after another. At b62e5ad, with the E1 search over every phase, it passes again from a clean archive (60 ms simulated, run 587 s), with no alarm, CRC error or slip at any sink, and again at 0deac0c, with the search as built at dd8d060 (run 2,893 s on a shared machine, part of it paused). The bench armed at 45.8 ms, each modem took its four switches, and to the end at 70.7 ms no sink showed an alarm or counted an error, a payload error or a move (144,811 E1 and 109,227 DS1 bits at the last sink), and no counter of either image moved.

Results
-------

The short framer run passes with 849 checks in 19.9 million cycles (73 s), with 99 ticks, and the three searches pass with 560, 544 and 544 checks. The lanes now take fewer cycles because the DS1 lanes no longer wait for each other. In the long set at b62e5ad the lane scenarios pass with 843 checks in 90.5 million cycles (223 s), with the ESF yellow cleared 1,544,386 bits (4,001 data-link bits) after it was declared, on the sink's bit, and the random E1 search case fails as described above. The counter bank runs pass, 9 of 9 including the run that must fail on an unknown test name. Two counter bank faults (no oldest bypass, no sweep) were first missed, by a bypass test on one counter and an epoch test of nine writes, and the tests were changed as described above.

With the shared hunter, the DS1 monitors took false phases: 2 to 5 false alignments on one lane in a run, each lost again within one or two multiframes, with framing errors and alarm seconds counted for it. The egress monitor, which got the hunter only after the line monitor of its circuit had aligned on the same stream, took a false phase in three of four hunts in one episode. A false alignment also armed the egress monitor, so the loss that followed it raised ``service_fault``: on lane 2, a clean ESF line with ``sending_ais`` low, the egress monitor aligned on a false phase 6,177 bits before it lost it again, and one service fault and the circuit interrupt followed. The bench then accepted this, because the rules as written allowed it. With the ESF confirmation no lane of any run has taken a false alignment, and a false alignment now fails the run.

Planted faults
~~~~~~~~~~~~~~

Four rows (ESF without confirmation, ESF on one CRC-6 check, table entries from before and CRC-4 loss at 914 blocks) came with the search of every monitor and were run alone, one at a time (``JOBS=1 BUILD_JOBS=1 bash tests/framer/run.sh planted NAME...``, about 25 min), and each was caught. The two rows of the E1 search were caught at dd8d060 (``JOBS=2 BUILD_JOBS=2 bash tests/framer/run.sh planted first_clean_phase_taken imitation_rule``), the first clean phase row now taking any completed phase. The imitation rule row is the framer RTL of 85d4a16 put back by a patch over four files (``tests/cases/framer/imitation_rule.patch``, generated by ``git diff HEAD 85d4a16 -- rtl/framer``), and at 1ada979 it failed with the same 45 lines as that RTL itself. At dd8d060 both rows fail as the table gives. A patch that no longer applies fails the row, as a sed that no longer changes its file does, and this was seen with the patch applied to the RTL of 85d4a16.

At 1839086 the E1 rows ran again with the two rows of the search limit (``JOBS=1 BUILD_JOBS=1 bash tests/framer/run.sh planted first_clean_phase_taken imitation_rule no_search_limit search_limit_15``, 26 min on a loaded machine). The limit rows each change one line, the limit branch of ``framer_monitor`` made never true and ``E1_SEARCH_LIMIT`` at 15 in ``framer_pkg``. The first clean phase row and both limit rows fail as the table gives (368, 98 and 262 failure lines). The imitation rule row, with the patch as regenerated at 6b1ef25, is caught with the same 45 lines as at 1ada979 (``JOBS=1 tests/framer/run.sh planted imitation_rule``; 8 searches aligned on another phase and lost frame, 15 after the due bit). The earlier rows were not run again on the changed RTL. Their lines of the RTL are unchanged, but ESF without confirmation was also caught on lane 9 by the alarm second check (156 seconds counted, 157 by the rule), which has not been seen with the committed RTL and whose cause was not looked for.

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
ESF without confirmation        ``framer_monitor``                                   3 and 2 false alignments on lanes 8 and 9
ESF on one CRC-6 check          ``framer_monitor`` (``+hunt=esf``)                   lane 4: 6 CRC-6 errors on a clean line
first clean phase taken         ``framer_monitor`` (``+hunt=e1_random``)             12 searches aligned on another phase and
                                                                                     lost frame, 344 before the due bit
imitation rule (85d4a16)        four framer files (``+hunt=e1_spare_bits``)          8 searches aligned on another phase and
                                                                                     lost frame, 15 after the due bit
no search limit                 ``framer_monitor`` (``+hunt=e1_steady``)             none of the 96 searches of the imitating
                                                                                     lanes aligned
search limit of 15 double       ``framer_pkg`` (``+hunt=e1_steady``)                 96 searches aligned at bits 7,684 to 7,935,
frames                                                                               before the due bit
table entries from before       ``framer_hunter`` (``+hunt=sf``)                     SF lane 0 aligned 5,524 bits after the return
CRC-4 loss at 914 blocks        ``framer_pkg`` (``+hunt=crc_loss``)                  loss at bit 1,885,696, rules give 1,887,744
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

- The 915-of-1,000 CRC-4 rule runs only in the long set and alone, because it needs about 1.9 million E1 bits.
- The two-image framed bench has been run once. Only its acquisition check has been seen to fail, with the limit cut to 15 ms (``+acquire_ms=15``), where it listed every monitor still unaligned as read over SPI. The checks after arming have not been seen to fail on a bad input. A run takes 25 min of CPU (38 min on a loaded machine), too long for the CI set.
- The counter bank is tested through the host unit alone, with the bench's own streams in place of the units' collectors and merges.
- A phase that the search limit takes is judged on its bit, its phase, loss of frame, framing errors, LOS, AIS and RAI only. Its CRC-4 and far-end counts and its multiframe are not judged, and a true-phase alignment at the limit is watched for less than the 42 frames that the multiframe check needs. No steady imitation with A at 0 on its own phase, and no steady imitation on a line with errors, is run.

Line faults through the images
------------------------------

``tests/top/tb_top_faults.sv`` joins two images on their pins as the two-image framed bench does, with a framed source on each of the 32 line inputs and the same sink framer on each line output. Circuit 1 is DS1 ESF, circuit 2 DS1 SF, circuit 3 E1 basic frame, and the other 13 keep the reset mode, E1 with CRC-4. A third set of sinks, the near sinks, sits on image A's own line inputs. Faults are planted one at a time on image A's line input of circuit 0 (E1 CRC-4), 1 (ESF), 2 (SF) or 3 (E1 basic frame), after every sink and monitor of both images has aligned without alarm. Image A is the near image and its line monitor sees the fault first. Image B's egress monitor and the far sink at B's line output see it after the circuit's delay through the link and the recovery channel.

The bench reads the images only over SPI, with one exception. The register bank ticks ``second_tick`` once a second, which no run reaches, so to give a tick the bench writes each register bank's prescaler to the last cycle of its second (``prescale``, 74,999,999), and the bank's own tick and ``SECONDS`` follow a cycle later. Each scenario runs between a tick that closes the previous second and a tick 1 ms after everything is clean again, followed by a second tick 20 us later, so the fault falls in exactly one second and the second after it is clean. At the end ``SECONDS`` of each image must equal the number of ticks given. An earlier version forced ``second_tick`` inside the images instead, which left the bank's tick and ``SECONDS`` unexercised.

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
``ds1_esf_yellow``  ESF yellow for 260 data-link bits, then LOS by 700 zeros, which clears it
``basic_sf``        E1 basic frame: 2 FAS words in error (kept), 3 in a row (loss of frame), RAI for 5,000
                    bits. DS1 SF: 1 Ft error (kept), 2 Ft errors in a row (loss of frame), SF yellow for
                    4,000 bits
==================  =======================================================================================

While a fault is planted and until it has cleared, image A's ``CIRCUIT_STATUS`` of the circuit is read back to back (one read every 6.1 us, sampled 1.7 us after CS_n falls), and image B's ``CIRCUIT_EGRESS`` and ``CIRCUIT_STATUS`` in turn on its own host. A status change is placed between the sample of the read before and the sample of the first read that shows it. A time check fails when the first read that shows the change was sampled before the bound opens, or when a read that does not yet show it was sampled after the bound closes, widened by 1 us for the ingress synchronizer and the bank's visit. The bounds are counted in line bits from the first faulty bit (or the last edge of a stopped clock) and from the first good bit after the fault:

=============================  ========================  ========================  ==========================================================
Change                         E1 (bits)                 DS1 (bits)                From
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
frame alignment after a loss   519 to 1,030 after the    ESF 22,002 to 31,266      E1: FAS, NFAS and FAS after the restart, within the
or restart                     restart; 1,020 to 1,036   after the restart,        reframe time (specification, Line framers). ESF: 12 FPS
                               after a planted loss      20,458 to 31,266 after    bits, of which two may be ones of the AIS, and two CRC-6
                                                         AIS; SF 4,439 to 4,632    checks 13,510 or more bits later. SF: 24 F bits
multiframe alignment           27 to 41 frames after     (equals frame alignment)  note Line framers, CRC-4 multiframe
                               frame alignment
RAI or yellow declared and     1,536 to 2,048            SF 1,990 to 2,060         E1: fourth NFAS word. SF: 255th slot whose bit 2 is 0,
cleared                                                  declared, 2,040 to 2,110  24 a frame, a run that the spare bits can start six
                                                         cleared                   slots early. ESF: 256th data-link bit of the pattern,
                                                         ESF 253 to 257 data-link  one every 386 bits
                                                         bits declared
yellow cleared by LOS          not run                   ESF 174 to 175            loss of frame at LOS by zeros
=============================  ========================  ========================  ==========================================================

At the end of each scenario, after a ``SNAPSHOT`` of each image:

- image A's framing, CRC and far-end block errors of the circuit equal the planted counts, or the near sink's counts where the fault has no planted count (LOS, AIS), and the near and far sinks counted the same (the far sink is not compared after a stopped clock, whose LOS containers replace the missing bits with ones),
- image A's line alarm seconds and image B's egress alarm seconds of the circuit moved by exactly 1 for an alarm and by 0 for counted errors, and no counter of either image moved in the clean second after,
- no other counter of either image moved (slips, container errors, framing, CRC and far-end errors and alarm seconds of every circuit, and the line counters of the circuit in image B), fill events aside,
- ``CIRCUIT_EVENT`` reads the circuit's alarm change in image A and its alarm change and service fault in image B for an alarm, and 0 for counted errors, and ``INT_STATUS`` bit 0 and the ``int_n`` pin (``INT_ENABLE`` bit 0 set) follow it in both images,
- image B's egress monitor and the far sink showed the fault's alarm (LOS for zeros, AIS for a stopped clock or AIS, loss of frame for FAS or FPS errors, RAI), and for counted errors showed nothing but alignment, and image B never sent AIS on the circuit,
- the far sink found its alignment at the same phase after a loss of frame or AIS, so the recovery channel kept carrying the bits, and the near and far sinks each counted three payload errors for each planted CRC error and none for RAI, yellow, FAS, FPS, Ft and E-bit errors,
- for planted framing, CRC and E-bit errors, image B's line output repeats image A's line input bit for bit from 1,024 bits before the first planted bit to 1,024 bits after the last, with the offset between the two found on 256 bits before that window,
- every sink of the other 15 circuits, and the B-to-A sink of the faulted one, stayed aligned without alarm in every cycle from the first scenario on, and every monitor of both images is clean at the end.

``tests/top_faults/run.sh full`` builds the bench like the two-image framed bench (about 9 min with two compile jobs) and runs the cases of the set, two at a time with ``JOBS=2``. ``REUSE=1`` runs the last build again. ``bad`` runs the bad inputs below, which must fail, ``ci`` runs ``e1_framing`` with one bad input, and ``all`` runs ``full`` and ``bad``. The runner exits non-zero on any failed check, on a bad input that is not caught, a missing tool or file, a build failure and a time-out.

Bad inputs
~~~~~~~~~~

===============================  =====================================================================================
Bad input                        How the bench is misled
===============================  =====================================================================================
``+bad=count`` (``e1_errors``)   the source plants one FAS word in error more than the checks expect
``+bad=circuit`` (``e1_los``)    the zeros go to circuit 2 while the checks watch circuit 0
``+bad=early`` (``e1_los``)      the fault's start is taken 200 bits after the first zero
``+bad=trace,tick``              in ``e1_errors``, the bench flips the first planted bit in its record of A's line input before the comparison, and gives image B no tick
===============================  =====================================================================================

Results
~~~~~~~

The first set ran on cae1576, with ten cases in parallel on a loaded machine: ``e1_framing`` (48 checks) and ``e1_ais_rai`` (49 checks) passed, the three bad inputs ``count``, ``circuit`` and ``early`` were caught, and five cases failed and were listed as misses. A case takes about 20 s of CPU per simulated millisecond, and the acquisition alone about 9 min.

The second set ran on the framers of e9a4d6a before their last change, which only moved the E1 candidate fields through local vectors for Icarus and gives the same framer bench results, from one build of the bench (542 s) with at most two cases at a time. Every monitor of both images was aligned when polled at 26.9 ms. The causes of the five misses were:

- ``e1_errors`` and ``ds1_errors``: the bench's accounting. The sinks check the payload's PRBS against the bits they receive, so one flipped bit counts three times, and the bench expected one. The circuit path carries the bits unchanged. In ``e1_errors`` the new trace follows the planted CRC-4 error at bit 78,692 of image A's line input to bit 83,025 of image B's line output (``11101000[1]11100000`` on both sides), and the 10,241 bits around the five planted errors are equal on both sides. The near sink, on image A's own line input, counts 15 payload errors for the 5 planted ones as the far sink does, and lanes 5 and 8 of the framer bench count 15 for 5 CRC-4 errors and 12 for 4 CRC-6 errors with no image in the path. The bench now expects three per planted CRC error from both sinks.
- ``e1_los``: the E1 search checked one FAS candidate at a time and resumed only after a failed check, so it passed over true FAS words while it checked imitations in the payload. On this payload the search needs up to 13,800 bits, and after the stopped clock it had not aligned 3.2 ms after LOS cleared. The search now follows every phase at once and aligns within 1,030 bits unless another phase matches every check by chance (specification, Line framers).
- ``ds1_ais`` and ``ds1_los``: the DS1 line monitor took a false ESF phase after the AIS and after LOS by zeros cleared, counted the FPS errors of that phase (four against the sinks' two, three against none) and lost frame again. In ``ds1_los`` the false phase was still being lost when the next scenario opened. An ESF candidate now needs two CRC-6 checks before frame alignment is declared.

==================  ======  ==============================================================================
Case                Checks  Result
==================  ======  ==============================================================================
``e1_errors``       80      passes. Image A and both sinks count 2 FAS, 5 CRC-4 and 7 far-end block errors, and the sinks 15 payload errors for the 5 CRC errors
``e1_los``          49      passes. Frame alignment 468 to 474 us after LOS by zeros cleared and 500 to 506 us after LOS by a stopped clock cleared (bound 510 us), where the first set saw none by 3,249 us
``ds1_ais``         26      passes. One loss of frame, 2 framing errors as in both sinks, and frame alignment 14,967 to 14,973 us after the AIS ended (bound 13,250 to 20,251 us)
``ds1_errors``      78      passes. The trace follows the planted CRC-6 error at bit 103,934 of image A's line input to bit 107,231 of image B's line output, with 15,945 bits equal around the 4 planted ones, and both sinks count 12 payload errors. After two FPS errors the monitor realigns 16,249 to 16,255 us after the loss (bound 14,250 to 20,252 us)
==================  ======  ==============================================================================

``SECONDS`` read 9, 6, 3 and 9 in both images at the end of these cases, the number of ticks given, and every alarm second counted in them came from the register bank's own tick.

The ``trace,tick`` bad input was caught (26 checks passed before it): the trace found 1 of 2,561 bits different after the first planted FAS error, and image B's ``SECONDS`` read 0 against the 3 ticks given.

``ds1_los`` ran to its end (81.4 ms simulated), but the build disk filled up during the run and its log kept only its first 4,096 bytes, so its verdict is lost. Every check in that part passed: after LOS by zeros the monitor aligned once, 15,399 to 15,405 us after LOS cleared (bound 14,250 to 20,262 us), with no framing error where the first set counted three, and one line and one egress alarm second, and after the stopped clock it aligned 16,380 to 16,386 us after LOS cleared (bound 14,250 to 20,257 us) with no framing error. The rest of the second scenario's checks, the end and the verdict are not known, so the case stays listed. ``basic_sf`` stopped after its acquisition at the same time and has no result. Not run on this build, for lack of machine time: ``ds1_esf_yellow``, which is written and about 47 min of CPU, and ``e1_framing``, ``e1_ais_rai`` and the three earlier bad inputs, which passed on the first set. The E1 basic frame, SF and ESF yellow scenarios have therefore not been seen to pass at the top level.


Not covered by these cases
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 915-of-1,000 CRC-4 rule needs 915 to 1,915 errored submultiframes, about 1 to 2 s of simulated time, which at 20 s of CPU per millisecond is 6 to 11 hours a case. It is covered by the framer bench's CRC-4 loss run alone.
- ESF yellow clears only after 1 s of data link without the pattern, so ``ds1_esf_yellow`` ends it with LOS by zeros, and the clear after 1 s is covered by the framer bench's long run alone.
- The late side of a time bound (a read sampled past the bound that does not yet show the change) has not been seen to fail on its own. The ``+bad=circuit`` input fails the same checks as never seen. The far sink's move count, the sending AIS check and the clean second have not been seen to fail either.
- Time is resolved to one SPI read (6.1 us, 12 E1 bits or 9 DS1 bits), so a change up to one read early or late can pass.
- The bench writes the register bank's prescaler, so the prescaler's own count to 75 million is not exercised.
- The runs are far too long for the CI set. ``ci`` is the shortest useful set, about 25 min of CPU per case, and is meant for a nightly run.
