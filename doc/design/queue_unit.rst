Queue unit
==========

The queue unit takes whole frames from the two receive FIFOs, keeps them in eight rings in the SDRAM, and sends them to the mapper as one GFP-F word stream in strict priority. In the other direction it delineates the far end's GFP-F stream from the demapper, checks each frame's FCS and hands the frame to its port's transmitter. Everything runs in ``core_clk`` except the memory side of the four crossing FIFOs, which runs in ``mem_clk``.

=====================  ===========================================================================
Part                   Contents
=====================  ===========================================================================
``queue_manager``      ring table, pointer pipeline, admission, scheduler, enqueue copy, crossings
``prefetch_fifo``      two frames between the SDRAM reads and the encapsulator
``gfp_encapsulator``   core headers, idles, payload scrambler, packing into 32-bit words
``gfp_delineator``     byte gathering, delineation, descrambler, FCS check, transmitter words
``queue_counters``     pending increments of every counter, offered on one stream
=====================  ===========================================================================

The ports are those of the unit interfaces, with ``wr_*`` given per port as arrays (``wr_valid[k]``, ``wr_data[k]`` and so on) and ``ring_used[c]`` (12 bits) added for ``QUEUE_USED``. ``total_slots`` and ``rings_ready`` feed ``QUEUE_STATUS``.

Formats
-------

The descriptor word is the same in the receive FIFO, in word 0 of an SDRAM slot and in the prefetch tags: [15:0] length in bytes from destination address to FCS (64 to 2,000), [18:16] class, [19] port, [31:20] zero. The frame follows from slot word 1 with its first byte in [31:24], so a frame of ``L`` bytes takes 1 + ceil(``L``/4) words, 17 to 501. Unused bytes of the last word are zero. The FCS is kept in the SDRAM and on the radio, and is removed only toward the transmitter.

Table and pipeline
------------------

The table, its stages and the order of operations are those of the note Queue pointer pipeline, at full size. Each ring entry holds ``write``, ``commit`` and ``read`` (12 bits, the slot number and a wrap bit) and ``used`` (12 bits, 0 to 2,048). The total occupancy is a separate 15-bit register. ``write``, ``commit`` and ``read`` of the eight rings sit in distributed RAM, which stage 1 reads and stage 2 writes, with a flag per ring that makes an entry read as zero until stage 2 has written it since the table was last cleared. ``used`` is a register per ring, because the status outputs and the ring loss need every ring's figure at once, and so is a flag per ring that ``read`` differs from ``commit``, which stage 2 sets with each write back. The table therefore resets to zero, as if every field were a register.

In every cycle stage 0 selects at most one operation, in this order:

#. commit, when the completion FIFO shows a completion;
#. release, when the read-data FIFO shows the last word of an expected frame at its head (see Stray returns);
#. dequeue, when some ring has ``read`` != ``commit``, the command credit holds and the prefetch credit holds;
#. enqueue, when a receive FIFO whose port owes no frame words shows a descriptor, and the command credit holds.

Stage 1 reads the entry of its queue, or stage 2's result when stage 2 holds the same queue (read-after-write bypass). Stage 2 computes the new entry, writes it back at the end of its cycle and pushes its command. The total is read and written in stage 2 only.

=========  ===========================================================================================
Operation  Stage 2
=========  ===========================================================================================
commit     if ``commit`` != ``write`` and the completion's slot equals ``commit`` [10:0], ``commit`` + 1; otherwise nothing changes and ``commit_fault`` is high for one cycle
release    ``used`` - 1 and total - 1, each only from above 0
dequeue    if ``read`` = ``commit``, cancel and return the prefetch credit; otherwise push a read of slot ``read`` [10:0] and ``read`` + 1
enqueue    if admitted, push a write of slot ``write`` [10:0] with 1 + ceil(``L``/4) words, ``write`` + 1, ``used`` + 1, total + 1; otherwise refuse
=========  ===========================================================================================

A frame of class ``c`` is admitted when ``used`` < 2,048 and the total is below ``Q``\ :sub:`c` x 512, with ``Q``\ :sub:`c` the 6-bit ``CLASS_THRESHOLD`` field in MB. At the reset values (``Q``\ :sub:`c` = 16 + 2 ``c``) class 0 is refused from 8,192 slots in use and class 7 from 15,360. A field of 0 refuses every frame of its class, and values above 32 act as 32 because the rings cannot hold more than 16,384 slots. The frame gets its slot in the cycle it is admitted.

The scheduler takes the highest class whose ``read`` differs from ``commit`` in the table as registered, without looking at stages 1 and 2.

Credits
~~~~~~~

- The command FIFO holds four entries. Stage 0 selects a dequeue or an enqueue only when the FIFO's write-side level plus the dequeues and enqueues in stages 1 and 2 is below four. Stage 2 pushes at the end of its cycle, so it is counted as in flight, which makes this the model's rule for an RTL push that is not yet in the level.
- Stage 0 selects a dequeue only when the frames held by the prefetch FIFO plus the reads issued and not yet released are fewer than two. A read counts from its selection until its release is selected or stage 2 cancels it. A frame counts in the prefetch FIFO from its last word until the encapsulator's word register loads that word.

We chose four command entries. The controller takes writes out of the FIFO into a write queue of its own while they wait for their data, so a read waits in the FIFO behind a write only when four writes already wait there (see the SDRAM controller note).

Enqueue copy
~~~~~~~~~~~~

The ports are served in turn: stage 0 takes the port that was not served last if it may offer a descriptor, and otherwise the other one. The descriptor leaves its receive FIFO in the cycle stage 0 selects the enqueue (cycle ``t``), and from then the port owes the frame's ceil(``L``/4) words, so its FIFO head is not taken for a descriptor. Stage 2 decides in cycle ``t`` + 2 and queues a copy job. Jobs run in admission order, at most two (one per port). From the cycle after stage 2 the job at the head writes the descriptor and then the frame words of an admitted frame into the write-data FIFO, one a cycle while that FIFO has room. For a refused frame it reads the same frame words out of the receive FIFO and drops them. The port owes nothing from the cycle after its last word is taken. Both ports can therefore be selected in consecutive cycles. One port can start a frame every 1 + ceil(``L``/4) + 3 cycles, and the two ports together share the one write path of a word a cycle. 64-byte frames therefore pass at one every 17 cycles over both ports, against one every 25 cycles at line rate on both.

Stray returns
~~~~~~~~~~~~~

A completion or a read frame may belong to no slot that the table knows, when the controller finishes work that it took before a ``core_clk`` reset. The top level resets ``mem_clk`` with every ``core_clk`` reset, so this is not expected, but the unit does not rely on it. The rule is:

- A completion is taken as a commit only when its ring has a slot being written (``commit`` != ``write``) and its slot is ``commit`` [10:0].
- A read frame is taken as a release only when its ring has a read out and the slot of its first word is the ring's next slot to be released, which is ``write`` - ``used``. Reads of one ring return in ring order, so this slot is known from a count of reads out per ring (``reading``) and a release pointer per ring (``release_next``). Both are cleared with the table. The release pointers sit in distributed RAM, because they are read at the first word and advanced at the release of a frame, both at the ring of the read word at the head, and they read as zero until written after a clear.
- Anything else is stray. A stray completion changes nothing. A stray read frame goes to the prefetch FIFO as usual and is dropped there whole at its last word, and it leaves the table, the total and ``reads_out`` alone.
- Every stray completion and every stray read frame counts once in 0x03CA.

``used`` and the total therefore only fall for a slot that is being read, and never below 0, and ``reads_out`` only falls for a read it counted, so none of them can wrap.

Read data
~~~~~~~~~

Read words pass from the read-data FIFO to the prefetch FIFO as they arrive. The last word of a frame stays at the head until stage 0 selects its release, and moves to the prefetch FIFO in that cycle. The prefetch FIFO keeps the descriptor in a tag and the frame words in a block RAM of 1,024 words, and shows the frame to the encapsulator only when its last word is in. Two frames of 2,000 bytes are 1,000 words, so the prefetch credit keeps it from overflowing. A frame whose descriptor gives a length outside 64 to 2,000 bytes, or a length that disagrees with the number of words read, is dropped whole when its last word arrives and counted as lost in its class (0x03C0 + ``c``). A damaged descriptor in the SDRAM would otherwise put the encapsulator out of step with the stored words.

GFP-F encapsulation
-------------------

The encapsulator sends a frame from the prefetch FIFO whenever one is complete there and its first word is at the FIFO's head, and an idle otherwise. Payload words pass through one register between the prefetch block RAM and the scrambler, and that register takes only words of the frame being sent. A frame is its core header and then its ``L`` bytes. The core header is ``PLI`` (bit 15 the port, bits 14:0 ``L``) followed by ``cHEC``, the CRC-16 (x^16 + x^12 + x^5 + 1, initial value 0, most significant bit first) of the two ``PLI`` bytes, and the four bytes are XORed with 0xB6AB31E0. An idle is the core header with ``PLI`` = 0, so 0xB6AB31E0 on the line.

Payload bytes are scrambled with x^43 + 1 in sending order, with the bits of a byte most significant first: every payload bit is sent XORed with the payload bit sent 43 payload bits earlier. The scrambler state is the last 43 sent payload bits. It is cleared by the ``core_clk`` reset, advances only on payload bytes and is held across core headers and idles. The descrambler mirrors it, using the 43 received payload bits before each bit.

The byte stream (core headers, payloads, idles) is packed into 32-bit words without gaps, its first byte in [31:24], so a core header starts at any byte of a word. The next header or idle is chosen when the last payload word of a frame is taken, and a short last word is joined with it, so the packer gives one word in every cycle the mapper takes one. ``eth_valid`` rises within two cycles of the ``core_clk`` reset's release and stays high. Two words wait in the output register pair, and the mapper may take one in any cycle.

Delineation
-----------

The demapper's groups of one to four bytes are first gathered into words of four in arrival order (at most three bytes wait). Each byte is written straight into its lane of the gathered word, so a group is only rotated by the number of bytes waiting. Every word is checked at its four byte positions: candidate ``e`` is the four bytes ending at byte ``e`` of the newest word. A candidate is good when its ``cHEC`` checks after the XOR with 0xB6AB31E0 and its ``PLI`` is 0 (an idle) or has bits 14:0 from 64 to 2,000. Any other ``PLI``, including 0x8000, is a bad core header.

=========  ==========================================================================================
State      Behavior
=========  ==========================================================================================
hunt       the first good candidate of a word, lowest ``e`` first, moves to presync
presync    the core header at the expected place: good moves to sync, bad moves to hunt
sync       the core header at the expected place: good stays, bad moves to hunt and counts a delineation loss, and a bad ``cHEC`` also counts a cHEC error
=========  ==========================================================================================

The expected place of the next core header is 4 + ``L`` bytes after the end of the last one, with ``L`` = 0 for an idle. When a header fails, the candidates after it in the same word are hunted at once, and a good one moves to presync. The delineator never changes state inside a payload.

Every frame behind a good core header is delivered, including the one whose header is found in hunt, and its FCS alone decides ``wr_good``. A single core header error therefore costs only the frame behind it. A delivered frame's FCS is checked over all ``L`` bytes. To step the CRC-32 only by whole words, the frame is padded in front with (4 - ``L`` mod 4) mod 4 zero bytes and the CRC starts from the value that those zeros take to all ones, so the padded frame leaves the usual remainder 0xDEBB20E3 when its FCS is right.

The frame's word ``i`` is the four line bytes that end at the byte position of its header in the (``i`` + 1)th gathered word after the header. One selection per frame, set when the header is taken, therefore aligns every word of the frame, and a frame's last word, whose bytes past ``L`` belong to the next header, ends at or before that header's last byte. The descrambler takes these words, four payload bytes each and ``L`` mod 4 (four for 0) in the last. Each CRC word is a descrambled frame word moved back by the front padding, with the bytes it lacks taken from the word before.

Toward the transmitter the frame is sent without its FCS, ``L`` - 4 bytes, first byte in [31:24], one word a cycle at most, with ``wr_valid`` high only on the frame's port. ``wr_first`` marks the first word. The word holding the last data byte is always the frame's last but one, because the FCS ends in the last word. It is held until the FCS has arrived and is then sent with ``wr_last``, ``wr_last_bytes`` = (``L`` - 4) mod 4 (0 for four) and ``wr_good`` set when the FCS checked. A frame with a bad FCS therefore reaches the transmitter and is dropped there by ``wr_good`` = 0, and it is counted as a far-end FCS error of its port. A false header found in hunt inside a payload is counted the same way, with a frame that the transmitter drops.

Resync and the descrambler
~~~~~~~~~~~~~~~~~~~~~~~~~~

The descrambler needs the 43 payload bits sent before a frame. While the delineator hunts it sees no payload, so after a header error it would miss the payload of the hidden frame and garble the first 43 bits of the next one. We seed it from the line instead. When hunting finds a header, the 43 line bits just ahead of that header become the descrambler state in these cases:

- the header is a frame header and the four bytes ahead of it are not within one bit of an idle;
- the header is an idle behind four bytes that are not within one bit of an idle, and the header that failed was one bit away from a frame header, so a frame's payload was missed. The failed header's syndrome must match one of the 32 single-bit patterns, and the header must not be within one bit of an idle. A valid frame header differs from the idle in at least four bits, because the ``cHEC`` gives the core header a Hamming distance of at least four.

In every other case the descrambler keeps its state.

The first frame after a resync is delivered correctly in these cases:

- a frame header with one bit error, followed at once by the next frame or by idles (one frame lost);
- an idle with one bit error (no frame lost);
- a burst of errors or noise over idles, when no payload was sent during it and the hunt finds an idle first, because the descrambler kept the state from before.

An idle gap does not help the descrambler, because the transmitter's scrambler is held across idles. The first frame after a resync is still lost, with a bad FCS, when payload passed unseen and the hunt then found an idle behind other idles, for example after an outage that carried frames and ended inside an idle gap, or after a header with several bit errors followed by idles. A frame header found directly behind noise, and a false frame header found in noise, also load the descrambler with noise. In each of these cases only the first frame is lost, because its own payload reloads the descrambler.

Counters
--------

All counts go on one stream (channel 6). Each of the 29 sources keeps a pending sum, and a scan visits one source per cycle while the stream is free and offers its sum when it is not zero. The sum restarts from the events of the cycle it is taken. A source waits at most 29 free cycles, so an 8-bit event sum never overflows while the bank takes increments. We did not use ``counter_merge`` here, because its rotating search over 28 inputs is one combinational chain that limited the unit to 43.5 MHz. Numbers are register addresses less 0x0200.

The 16 refusals at admission (at most one a cycle) and the 8 lost-frame counts (one class a cycle) keep their sums in distributed RAM, as two tables per group: a running total (8 bits for the refusals, 16 for the lost frames), to which the group's one event of the cycle is added, and the total at the last take, which the scan writes when it offers the sum. The pending sum is their difference. A source becomes live with its first event after the ``core_clk`` reset, whose total then starts from the source's last taken total, and a source that is not live has nothing pending. The 5 other sources can fire together and keep registered 8-bit sums: the FCS errors of each port, sync lost, bad ``cHEC``, and the stray returns, to which a stray completion and a stray read frame in one cycle add 2.

========================  =========================  ================================================
Address                   Source                     Event
========================  =========================  ================================================
0x0380 + 32 k + 16 + c    stage 2                    enqueue of port ``k``, class ``c`` refused, including one caught by a ring loss
0x0380 + 32 k + 24        delineator                 delivered frame of port ``k`` with a bad FCS
0x03C0 + c                ring loss, prefetch FIFO   frames of class ``c`` lost, one increment per class with the counts added one class a cycle from the third cycle after a ring loss starts, and one for each frame dropped for a damaged descriptor, which waits while the lost counts are added
0x03C8                    delineator                 sync lost
0x03C9                    delineator                 bad ``cHEC`` in sync
0x03CA                    stage 2, read data         stray completion or stray read frame (see Stray returns)
========================  =========================  ================================================

Resets
------

The ``core_clk`` reset clears the table, the stages, the prefetch FIFO, both framers and the pending counts, and the four crossing FIFOs go through their reset handshake. ``rx_ready`` is held low in every cycle of the reset, because stage 0's choice comes from registers that the first cycle of the reset has not cleared yet.

A ``mem_clk`` reset alone is seen as a ring loss. The core side of the command and write-data FIFOs holds from two or three ``core_clk`` cycles after the reset asserts until the handshake ends, and the loss lasts exactly as long. In its first cycle:

- every ring loses its frames, and the count for class ``c`` is ``used``\ [``c``] plus the complete frames of class ``c`` in the prefetch FIFO that the encapsulator has not started, less the releases of class ``c`` in stages 1 and 2 (whose frames are already counted in the prefetch FIFO);
- the prefetch FIFO drops its complete frames not yet started and any part of a frame being read, and keeps the rest of the frame the encapsulator is sending, so the far end never sees a cut frame.

While the loss lasts:

- stage 0 selects nothing, every table entry and the total are held at zero, and the read credits are zero;
- operations still in stages 1 and 2 pass with no effect; an enqueue among them is refused and counted as refused at admission;
- every copy job drops the rest of its frame, and the admitted ones are counted among the lost frames;
- completions and read words that the return FIFOs still deliver are taken and dropped.

The return FIFOs start to hold within a cycle of the write-side FIFOs, because all four handshakes start from the same ``mem_clk`` reset through two-flop synchronizers, and no completion or read word from before the reset can be delivered once they hold. An enqueue can be selected in the first cycle after the loss, from a port that owes no frame words. Frames arriving meanwhile wait in the receive FIFOs, which refuse by class as when the write path backs up. ``rings_ready`` is low during the loss.

Crossings
---------

Every crossing is an ``async_fifo`` with its reset handshake. There are no others.

===============  =====  ===========  ===========  ============  ================================================
FIFO             Width  Depth        Storage      Written in    Bound
===============  =====  ===========  ===========  ============  ================================================
command          24     4            distributed  ``core_clk``  command credit
write data       32     1,024        2 DP16KD     ``core_clk``  the copy waits for room
completion       14     16           distributed  ``mem_clk``   ``done_ready``
read data        47     512          2 DP16KD     ``mem_clk``   the controller starts a read only when ``rdata_space`` >= 512
===============  =====  ===========  ===========  ============  ================================================

``wdata_level`` and ``rdata_space`` are registered in ``mem_clk``, because the SDRAM pins sit far from the queues. Each is the figure after the cycle's own transfer and before any later arrival, so it can only understate the data or the room the controller may use. ``rdata_space`` is 0 while the read-data FIFO holds for a reset. ``wdata_level`` saturates at 1,023. The prefetch FIFO (two DP16KD) is in ``core_clk`` alone, so the unit uses six block RAMs.

Observation
-----------

The testbench can watch these plain signals in ``queue_unit.manager`` (``queue_manager``):

===================================================  ====================================================
Signal                                               Meaning
===================================================  ====================================================
``ring_used[c]``, ``ring_waiting[c]``                ``used`` of ring ``c``, and ``read`` != ``commit`` as registered
``total``                                            total occupancy
``stage1_valid``, ``stage1_kind``, ``stage1_queue``  stage 1 (kind 0 commit, 1 release, 2 dequeue, 3 enqueue)
``stage2_valid``, ``stage2_kind``, ``stage2_queue``  stage 2, with ``stage2_entry`` as read in stage 1
``stage2_result``, ``admit``, ``cancel``             stage 2's new entry and decisions
``select_commit`` ... ``select_enqueue``             stage 0's choice in this cycle
``reads_out``                                        reads issued and not yet released
``losing``, ``loss_start``                           ring loss and its first cycle
``owed[k]``, ``job_valid``                           port ``k`` owes frame words, copy jobs waiting
``commit_fault``                                     a stray completion
``stray_release``                                    the last word of a stray read frame
``reading[c]``                                       reads out in ring ``c``
===================================================  ====================================================

``write``, ``commit`` and ``read`` of a ring are in distributed RAM, so they are seen only as they pass stages 1 and 2 (``stage2_entry``, ``stage2_result``).

The delineator's state is ``queue_unit.delineator.state`` (0 hunt, 1 presync, 2 sync).

Departures
----------

- The model lets a frame arrive for enqueue in any cycle. Here a port whose frame words are still being read cannot offer a descriptor, because its FIFO head is a frame word, so frames of the two ports can be enqueued in consecutive cycles but two frames of one port cannot.
- The model lets a return FIFO hide its head for a cycle. Here the read word is registered once after its FIFO, so a release is seen a cycle later than the FIFO shows the word, which is one of the model's interleavings.
- The pipeline note says stages 1 and 2 are emptied at a ring loss. We let them drain with their effects held off instead, because an enqueue there has already taken its descriptor and its frame words must still be read out of the receive FIFO. The table ends in the same state.
- The specification drops every frame in the prefetch FIFO at a ring loss. We keep the frame being encapsulated, because cutting it would make the far end lose delineation and drop the frames behind it as well.

Bring-up
--------

``tests/queue_bringup/run.sh`` (about two minutes) runs the unit against a behavioral SDRAM controller that keeps the memory-side rules above, with the mapper's stream fed back into the delineator in random groups of one to four bytes. It sends 4,680 frames of 64 to 2,000 bytes in random classes on both ports and accounts for every one as delivered with the right bytes, refused, lost or failed. It checks that ``eth_valid`` never drops, also with the mapper taking a word in every cycle, that frames of one class keep their order, that only classes 0 and 1 are refused at 1 MB thresholds with the mapper stalled, that a ``mem_clk`` reset under traffic counts lost frames, leaves no slot in use and lets traffic resume, that a frame read back with a damaged descriptor is dropped and counted lost, and that bit errors on the line give delineation losses or FCS errors with both counters matching. The bench does not replay the model's counterexamples and does not check any cycle timing.
