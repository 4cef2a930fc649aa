Line framers
============

The framer bank watches every circuit twice: the line monitor sees the bits that ``line_ingress`` samples, and the egress monitor sees TDATA at each TCLK rising edge. Both follow the circuit's mode and framing. The bank only reads these streams. It never changes a carried bit and inserts nothing, so AIS on a line is sent by the recovery channel alone.

The 32 monitors share one engine. A monitor's state (210 bits) sits in distributed RAM, and the engine visits the slots in turn, one per ``core_clk`` cycle, so every slot comes round every 32 cycles. A line bit arrives at most every 36 cycles at E1 and 48 at DS1, so each slot holds at most one waiting bit. The decode and update logic of one visit synthesizes to 990 LUT4 and 79 carry cells (``framer_decode`` and ``framer_monitor`` each on its own, dd8d060), so thirty-two dedicated monitors would need about 32,000 LUT4, 2,500 carry cells and 6,720 flip-flops for their state. The whole bank needs 2,013 LUT4, 87 carry cells and 1,312 flip-flops, with 16 block RAMs for the frame search.

DS1 alignment needs one more part. The only fixed bits of ESF are the six FPS bits of a 4,632-bit multiframe. A search that tries one candidate phase at a time spends about five FPS bits (3,900 bits) on each wrong phase of random payload, so it needs up to about 1.9 s to try all 772. Every DS1 monitor therefore keeps an entry for each of its phases in a table in block RAM (the hunter), and all 32 monitors search at once. The E1 search keeps its phases in the same table, in the first 256 entries of each monitor's 1,024, because a monitor is either E1 or DS1. An earlier version lent one such table in distributed RAM to one monitor at a time, and sixteen egress monitors that restart together after a link return then waited for it in turn.

============================  ========================================================================
File                          Contents
============================  ========================================================================
``framer_bank``               bit capture, slot sequence, state RAM, status registers, counter stream
``framer_decode``             compares, counts and pattern lookups of one visit
``framer_monitor``            next state of one monitor, status and counter increments
``framer_hunter``             search table of every monitor and phase, DS1 candidate rule
``framer_pkg``                state layout, patterns, CRC step
============================  ========================================================================

Ports
-----

All ports are in ``core_clk``. The bank adds ``clk`` and ``rst`` to the ports of the interfaces and changes nothing else.

=======================  =========  ======================================================================
Port                     Direction  Meaning
=======================  =========  ======================================================================
``mode[15:0]``           in         0 E1, 1 DS1
``framing[15:0]``        in         1 CRC-4 multiframe (E1) or ESF (DS1), 0 basic frame or SF
``line_valid[15:0]``     in         a sampled line bit is offered on ``line_bit`` (one cycle)
``line_bit[15:0]``       in         the bit
``los[15:0]``            in         ingress loss of signal
``tclk[15:0]``           in         egress clock, the bit is ``tdata`` in the cycle where ``tclk`` rises
``tdata[15:0]``          in         egress data
``sending_ais[15:0]``    in         the recovery channel sends AIS on the circuit
``second_tick``          in         one cycle a second
``line_status``          out        [15:0][4:0]: [0] LOS, [1] loss of frame, [2] AIS, [3] RAI or yellow, [4] multiframe aligned
``egress_status``        out        the same for the egress monitor
``alarm_change[15:0]``   out        one cycle when a status bit of the circuit changes
``service_fault[15:0]``  out        one cycle when an egress alarm is declared while ``sending_ais`` is low
``count_*``              out, in    counter stream of channel 2
=======================  =========  ======================================================================

Engine timing
-------------

Slot ``s`` (0 to 15 line monitors, 16 to 31 egress monitors of circuits ``s`` - 16) is read in every cycle where the slot counter equals ``s``. The counter starts at 0 in the cycle after reset and counts every cycle. A visit takes four stages: read, decode, update and write. The status registers and ``alarm_change`` and ``service_fault`` change in the cycle after the write, so a status bit changes 5 to 36 cycles after the cycle in which the bit that decides it was offered (``line_valid`` high, or the cycle where ``tclk`` rises). A second bit that arrives for a slot before its visit replaces the first, which needs a line clock above 2.3 MHz. The line and egress monitors of a circuit are visited 16 cycles apart, so each status change gives its own ``alarm_change`` pulse.

``mode``, ``framing``, ``los`` and ``sending_ais`` are sampled at the read of each visit. A monitor restarts when its circuit's ``mode`` or ``framing`` changes, and the egress monitor also when ``sending_ais`` falls. A restart clears every detector, drops the waiting bit and keeps the counts that are not yet sent.

After reset the first 32 visits clear every slot, and no bit is taken before them. ``line_status`` resets to 00011 (LOS and loss of frame) and ``egress_status`` to 00010, which is what the first visits find, because ``line_ingress`` declares LOS at reset. ``alarm_change`` therefore stays low after reset. Note that bits 0 and 1 of ``CIRCUIT_STATUS`` read 1 from reset until the line aligns, where the interface lists 0 as their reset value. The egress reset value matches ``CIRCUIT_EGRESS``.

Order of the detectors
----------------------

LOS holds every other detector. While ``los`` is high, or while LOS by zeros is declared, the monitor shows loss of frame and no AIS, RAI or multiframe alignment, and its detectors restart with the first bit after LOS clears. AIS does not hold the framer. An all-ones signal loses frame by the framing rules below, and RAI and yellow are cleared at every loss of frame. The status bits are shown as detected, so AIS and loss of frame are both set during AIS.

Loss of signal
~~~~~~~~~~~~~~

The LOS bit is ``los`` or LOS by zeros. LOS by zeros is declared at the last of 255 consecutive zeros (E1) or 175 (DS1), counted from the restart of the monitor. It clears at the end of a window of 255 bits (E1) or 175 (DS1) that starts with a one and holds at least 32 ones (E1) or 22 (DS1), that is 12.5% as in G.775 and T1.231. A window with fewer ones ends without clearing, and the next one opens a new window. The egress monitor has no ingress LOS, so its LOS bit is LOS by zeros alone.

AIS
~~~

Every bit outside LOS is counted in windows of 512 bits (E1) or 3,088 bits (DS1). The first window starts with the first bit after reset, restart or the end of LOS, and the windows follow one another without gaps. AIS is declared at the last bit of the second of two consecutive windows that each hold fewer than three zeros, and cleared at the last bit of the second of two consecutive windows that each hold three or more. The first window after a start counts as preceded by a window with three zeros. AIS is independent of frame alignment.

E1
--

Bit positions are numbered 0 to 255 in the frame, with bit 1 of time slot 0 at position 0, and frames 0 to 15 in the multiframe. Frames with the FAS are the even frames.

Frame alignment
~~~~~~~~~~~~~~~

The search counts its bits modulo 512 (``phase``), from 0 at its first bit, and keeps the last seven bits in a register, which starts at all ones at every restart and end of LOS. Every phase is a candidate for the last bit of a FAS word, and the search follows all 512 at once in the search table. Phases ``p`` and ``p`` + 256 share one entry, which is read each time the count modulo 256 comes round. At that bit the register holds the candidate FAS word of one of the two phases and bits 2 to 8 of the candidate NFAS word of the other. Each phase keeps:

- its run of the G.706 checks: FAS word 0011011, then NFAS bit 2 at 1 (the oldest bit of the register 256 bits later), then the FAS word again, with a failed check setting the run back to none,
- a clean flag, set while every check of the phase since the start of the search has passed.

A word that ends within the first six bits of a search checks nothing, because after a restart or the end of LOS the register still holds ones from its reset. The search starts with all 512 phases clean and counts them down as they fail. It also counts the completed phases (clean phases whose run has passed FAS, NFAS and FAS) and keeps the sum of their phases modulo 512. Alignment follows these rules:

- Frame alignment is declared at the first bit at which one clean phase is left and it is the one completed phase. That is its own third check, or the check at which the last other clean phase fails, wherever in the double frame that phase lies. The sum of the completed phases is then the phase of that one, and position and frame follow from it.
- When errors on the line leave no clean phase, the first phase that completes FAS, NFAS and FAS is taken, as G.706 does.
- The search counts its double frames up to 31. From the 15,873rd bit, the first completed phase that passes its FAS word while still clean is taken at that word, whatever other phases are clean.

On a clean line the true phase passes every check and stays clean, so no other phase is ever alone and the search aligns on an imitation only when it is still clean after 31 double frames. The first whole true FAS word ends at the 7th to the 518th bit of the search, so the true phase completes its run at the 519th to the 1,030th bit. By the 1,030th bit every other phase has had two FAS checks, so it is still clean only if the payload matched both of its FAS words and one or two NFAS bits 2. Such a phase cannot be told from the true one by the framing bits, so alignment waits until it fails or the limit ends the wait. The common case is a word that runs from the last bits of time slot 31 into the NFAS word. With Si at 1, A at 0 and Sa4 and Sa5 at 1, the last two bits of time slot 31 and NFAS bits 1 to 5 read 0011011 whenever those two payload bits are 00, and that word's NFAS bit 2 is a payload bit. With Sa8 at 0 or Sa5 to Sa8 at 0011, a word can also run from the end of the NFAS word into time slot 1, with a 1 of the true FAS word as its NFAS bit 2. At 1839086 the runs of ``tests/framer/e1_search.sh 24`` and the framer bench's E1 search cases gave these results, with all 32 monitors searching from random starts, the same as at dd8d060 for every content without a steady imitation. Every search aligned at the bit and on the phase that G.706 over every phase with the search limit gives, and every search without a steady imitation aligned on the true phase:

=========================================================  ========  ===============  ============  ======  ======
Payload and NFAS word                                      Searches  On an imitation  Beyond 1,030  Worst   Mean
=========================================================  ========  ===============  ============  ======  ======
PRBS 2^15 - 1, twelve contents with Sa8 at 1               9,216     0                25            1,794   796
PRBS, Sa4 to Sa8 at 00110                                  768       0                59            2,466   861
PRBS, Sa4 to Sa8 at 00011, CRC-4                           768       0                15            1,518   815
PRBS, Sa4 to Sa8 at 10011                                  768       0                9             1,767   808
random, Si at 1 or the CRC-4 multiframe (``e1_random``)    1,280     0                11            1,277   906
PRBS, Sa4 to Sa8 in five patterns (``e1_spare_bits``)      1,280     0                23            2,699   915
time slot 1 at 11111111, Sa4 to Sa8 at 00110               768       422              768           16,130  15,999
time slot 1 at 11011000, Sa4 to Sa8 at 00000, CRC-4        768       429              768           16,133  16,000
steady imitations on even lanes (``e1_steady``, long)      1,280     545              646           16,133  8,456
=========================================================  ========  ===============  ============  ======  ======

The twelve contents cover Si at 0, 1 and the CRC-4 multiframe, A at 0 and 1, Sa4 carrying data, three other Sa patterns with Sa8 at 1, searches that start within the last bits of a FAS word, and payloads with eight or more FAS-like words ahead of the first true word, each with its NFAS bit 2 at 1. The mean of the first row is for the runs with random starts only. In the last row the odd lanes carry time slot 1 at all ones with Sa at 11111, which imitates nothing, and every search of an even lane ended at the limit.

A payload that imitates the FAS for good keeps a second phase clean. Time slot 1 at all ones with Sa4 to Sa8 at 00110 does so, because NFAS bits 4 to 8 and the first two bits of time slot 1 then read 0011011 in every NFAS frame, and that word's NFAS bit 2 is bit 4 of the true FAS word. The limit then takes whichever of the two completed phases passes its FAS word first from the 15,873rd bit, so the search aligns by the 16,384th bit (8.0 ms), on either phase, because the framing bits cannot tell them apart. On the imitation the monitor reads RAI, the CRC-4 multiframe and the E-bits where that phase puts them, so with this example it declares RAI from bit 5 of the true FAS word. With a PRBS payload, no NFAS word leaves fewer than two payload bits to decide the checks of a phase in each double frame (Sa4 to Sa8 at 00110, or Si at 0, A at 1 and Sa4 to Sa6 at 011, leave two), so a phase that matches by chance passes a double frame with a probability of at most 1/4 and is still clean at the limit less than once in 2^58 searches.

While aligned, the seven bits at positions 1 to 7 of every FAS frame are compared with 0011011. Each word in error counts one framing error. The third word in error in a row declares loss of frame at its position 7, and the search resumes with the next bit. A correct word clears the run.

CRC-4 multiframe
~~~~~~~~~~~~~~~~

With ``framing`` set, bit 1 of every NFAS frame goes into a six-bit register, which is set to all ones at frame alignment. When the register reads 001011, that frame is taken as frame 11 of a candidate multiframe. If the register reads 001011 again 16 frames later, multiframe alignment is declared at bit 1 of that frame 11. Otherwise the search goes on with the next NFAS frame. Frame alignment can be declared at any bit, so a clean signal aligns its multiframe 6,657 to 10,752 bits (26 to 42 frames) after it.

The CRC-4 of each submultiframe (frames 0 to 7 and 8 to 15) is computed with its C bits taken as 0, as the remainder of the block times x^4 divided by x^4 + x + 1, with C1 the coefficient of x^3. C1 to C4 are bit 1 of frames 0, 2, 4 and 6 (8, 10, 12 and 14) of the next submultiframe. A submultiframe is checked at its C4 bit when the multiframe is aligned and the CRC it is compared with was computed over a whole submultiframe that began after the candidate frame 11. The first checked block is therefore the CRC carried in frames 8 to 14 of the multiframe in which alignment is declared. A check that differs counts one CRC-4 block error.

E-bits are bit 1 of frames 13 and 15. Each E-bit received as 0 while the multiframe is aligned counts one far-end block error, from frame 13 of the multiframe in which alignment is declared.

Multiframe alignment is lost with frame alignment. The checks after multiframe alignment are taken in windows of 1,000. When the 915th errored check of a window occurs, the frame alignment is taken as false (G.706, 4.3.2), so loss of frame is declared at that C4 bit and the frame search resumes with the next bit. A window that ends with fewer errors starts a new one.

When the far end sends no multiframe alignment word, the monitor keeps frame alignment, shows bit 4 as 0 and counts no CRC-4 or far-end block errors, and its search goes on. We do not restart the frame search after 8 ms, and we do not stop the search after 400 ms as the interworking procedure of G.706 does, because the monitor drives nothing toward the far end and the result seen from outside is the same.

RAI
~~~

RAI is bit 3 of NFAS (position 2 of the odd frames), read while frame aligned. It is declared when four consecutive NFAS words carry 1, and cleared when four consecutive carry 0. It is cleared at loss of frame, and the count of NFAS words starts again at alignment.

DS1
---

Bit positions are numbered 0 to 192 in the frame, with the F bit at position 0, and frames 0 to 23 (ESF) or 0 to 11 (SF) in the multiframe, one less than the usual frame numbers 1 to 24 and 1 to 12. Bit 4 of the status equals frame alignment in both framings, because both searches find the multiframe.

Frame search
~~~~~~~~~~~~

Each DS1 monitor counts the bits of its search modulo 772 (ESF) or 193 (SF), and keeps a table entry for every count (its phases), with the last four bits of the phase and the number of bits in a row that follow the cyclic pattern, 001011 for the FPS bits, and 100011011100 for the F bits of SF frames 1 to 12. From its fourth bit on (ESF), or its fifth (SF), every bit of a phase must complete a window of the last four (ESF) or five (SF) bits that appears in the pattern. Any three (ESF) or four (SF) bits of these patterns fix the phase. A bit that breaks the pattern starts the count again at one. Entries written before the search started are taken as empty until the count of the search first wraps. The 12th consistent bit (ESF, two multiframes) or the 24th (SF) makes the phase a candidate, and the last window gives the frame of that F bit. The count saturates, so a phase stays a candidate at every later visit while it holds.

In SF the candidate aligns the monitor at once. In ESF it must first pass two CRC-6 checks in a row (confirmation). Its frame and position are followed from the candidate bit, the CRC-6 of the first whole multiframe is compared at the C6 bit of the next multiframe, and the CRC-6 of that multiframe at the C6 bit after it. Frame alignment is declared at the second matching C6 bit. An FPS bit in error or a CRC-6 that differs drops the candidate and counts nothing, and the table, which was updated meanwhile, offers the next candidate. A candidate that failed a CRC-6 check has its entry cleared at its next phase, so a steady imitation of the FPS pattern cannot win again at once. Status bit 1 shows loss of frame during confirmation.

The reframe times that follow, from the first bit of the search, are stated in the specification (Line framers): 4,632 bits for SF, and 31,266 bits for ESF, 44,776 with a steady imitation of the FPS pattern in the payload. They hold with every monitor searching at once.

Without confirmation, the hunter took false ESF phases about once in two multiframes of random payload, and the false alignment was lost again within a few FPS bits with framing errors counted. An egress monitor armed by such an alignment raised a service fault on a clean line, and the top-level cases counted four framing errors after AIS where the sinks counted two, and three during a DS1 LOS scenario where they counted none.

Framing and loss of frame
~~~~~~~~~~~~~~~~~~~~~~~~~

While aligned, each FPS bit (ESF frames 3, 7, 11, 15, 19 and 23) or Ft bit (SF frames 0, 2, 4, 6, 8 and 10) is checked. Each one in error counts one framing error. The bit that makes two errors among the last four checked bits since alignment declares loss of frame, and the search starts again with the next bit as a candidate. Fs bits are neither checked nor counted.

CRC-6
~~~~~

In ESF the CRC-6 of each multiframe is computed with its F bits taken as 1, as the remainder of the block times x^6 divided by x^6 + x + 1, with C1 the coefficient of x^5. C1 to C6 are the F bits of frames 1, 5, 9, 13, 17 and 21 of the next multiframe. A multiframe is checked at its C6 bit when the CRC it is compared with was computed over a whole multiframe since alignment, so the first check falls in the second multiframe that starts after alignment. A check that differs counts one CRC-6 block error.

Yellow alarm
~~~~~~~~~~~~

Yellow is read while frame aligned and is cleared at loss of frame.

- ESF: the data link is the F bit of the even frames 0 to 22. Yellow is declared at the data-link bit that completes 256 data-link bits since alignment in the pattern 11111111 00000000 at any phase, that is the 241st consecutive bit at which the last 16 data-link bits are a rotation of the pattern. It is cleared at the 4,000th consecutive data-link bit (1 s) at which the last 256 bits no longer carry the pattern.
- SF: yellow is declared at the 255th consecutive time slot whose bit 2 (frame positions 8 ``k`` + 2 for ``k`` = 0 to 23) is 0, and cleared at the 255th consecutive time slot at which the last 255 slots no longer all carry 0, which is the 255th slot from the first slot whose bit 2 is 1 unless a new run of 255 completes first.

AIS is unframed all ones, which sets bit 2 of every slot and loses frame, so it never shows yellow.

Egress monitor
--------------

The egress monitor runs the same rules on the egress stream. Its LOS bit is LOS by zeros alone, and it counts only egress alarm seconds.

When ``sending_ais`` falls the egress monitor restarts, and it is unarmed until it first aligns. An armed egress monitor raises ``service_fault`` in the cycle its status shows a newly declared LOS, loss of frame, AIS or RAI while ``sending_ais`` is low. We arm it this way because the stream that follows AIS is often not yet a framed signal, for instance the all-ones containers that a far end sends while its own line LOS clears, and those are the far end's alarms rather than a fault of the path. A circuit that carries an unframed signal therefore never raises a service fault. An alarm that the far end's line carries after arming (its RAI, or AIS forwarded from its LOS) does raise one.

Counters
--------

The bank sends increments on channel 2 with ``count_index`` = 8 ``c`` + offset:

======  ============================  =================================================
Offset  Counter                       Event
======  ============================  =================================================
3       framing errors                FAS word, FPS bit or Ft bit in error while aligned
4       CRC block errors              CRC-4 or CRC-6 check that differs, as above
5       far-end block errors          E-bit received as 0 while the multiframe is aligned
6       line alarm seconds            second with a line alarm
7       egress alarm seconds          second with an egress alarm
======  ============================  =================================================

The line monitor counts offsets 3 to 6 and the egress monitor offset 7. Each monitor keeps its unsent increments, four bits for each error counter (saturating at 15) and one for the alarm second. At each visit it offers at most one of them, the alarm second first, then framing, CRC and far-end errors, with the whole sum as ``count_amount``. The stream takes one increment a cycle while ``count_ready`` is high, and a monitor adds at most one error a visit, so nothing is lost unless ``count_ready`` stays low for more than 15 visits of a monitor with errors (480 cycles), or for a second. The bank holds ``count_ready`` low for its 512-cycle clear after reset, when no error can yet have occurred.

An alarm is any of LOS, loss of frame, AIS and RAI or yellow. A monitor closes a second at its first visit in or after the cycle of ``second_tick``, at most 32 cycles after it. The closed second is counted when any status shown since the previous close, up to the status shown just before the closing visit, had an alarm. The next second starts with both the status shown before the closing visit and the one it sets, so an alarm shown across the tick counts in both seconds. The first second after reset ends at the first ``second_tick``.

Decisions taken here
--------------------

The specification leaves the following open. We chose as a carrier's framer does, following G.706 and T1.403.

- Reframe: E1 follows every phase of the double frame and aligns when one phase alone has passed every check since the start of the search, or from the 15,873rd bit at the first FAS word of a completed phase that is still clean. DS1 searches every phase of every monitor at once, and ESF confirms a candidate with two CRC-6 checks. The specification (Line framers) gives the DS1 times.
- LOS holds every other detector, and AIS holds none.
- Loss of CRC-4 multiframe while frame alignment holds can only come from the 915 rule, and we treat it as false frame alignment, so frame alignment is lost as well.
- A far end that sends no multiframe keeps frame alignment with bit 4 at 0, with no 8 ms or 400 ms timers.
- RAI and yellow need frame alignment and clear at loss of frame, so SF yellow is never shown during AIS.
- An alarm second is closed at each monitor's first visit after ``second_tick``.
- The egress monitor restarts when ``sending_ais`` falls, and raises service faults only once it has aligned since.

Resources and timing
--------------------

Out of context on grade 8 (``flow/ooc_framer.sh``, a 100 MHz target for the 75 MHz core, about 70 s):

==========================  ========  ========  ======  =====  ======  ===========  ===========
Build                       LUT4      DPR16X4   CCU2C   FF     DP16KD  Logic cells  fmax (MHz)
==========================  ========  ========  ======  =====  ======  ===========  ===========
shared hunter               2,043     221       70      1,055  0       3,583        120.6
search of every monitor     2,245     142       71      1,464  16      3,313        112.7
E1 search in the table      2,054     112       91      1,309  16      2,998        107.4
completed phases counted    2,013     112       87      1,312  16      2,945        116.8
==========================  ========  ========  ======  =====  ======  ===========  ===========

Logic cells are nextpnr's ``TRELLIS_COMB`` count, which includes the cells of the distributed RAM. The customer's estimate is 7,200 LUTs and no block RAM. The table takes 32 x 1,024 entries of nine bits, which is sixteen DP16KD blocks of 2K x 9. The E1 search uses six bits in 256 entries of each E1 monitor's part of the table and 29 bits of its state. The table is read two cycles ahead of the visit from a copy of each slot's phase in distributed RAM, and its output passes two registers, so the multiplexer of the sixteen blocks has a cycle of its own. Read in the decode cycle, the table limited the bank to 74.6 MHz. The worst path runs from a block's output (4.26 ns clock to output) through the multiplexer into the first entry register, 8.87 ns in all before the E1 search moved into the table and 9.31 ns after it, on seed 1 in both. The logic of the path is the same, 5.16 ns, and the difference is one longer route from the block to the multiplexer. Synthesis did not take that register into the blocks.
