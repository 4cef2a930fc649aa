Circuit path
============

The circuit path carries the 16 line ports across the radio frame. On the transmit side each line
port (``line_ingress``) cuts its sampled bit stream into one container per frame window, and the
mapper builds every frame from a header, the 16 containers of the window before and the Ethernet
stream, following the run list of the frame's profile. On the receive side the demapper stores
each frame until its length is known, picks the profile, extracts the containers by the same run
list and writes them, preceded by any fill bits, into the recovery channel. One copy of the run
lists (``profile_table``) serves both directions. All of it runs in ``core_clk``.

==================  ===========================================================================
File                Contents
==================  ===========================================================================
``line_ingress``    synchronizer, bit and byte assembly, window close, LOS
``mapper``          frame timer, 16 line ports, container RAM, header, gather pipeline, output
``run_walker``      run-list walk shared by the mapper and the demapper
``profile_table``   run lists, ``P`` registers, reset loader, list check with ``LCRC``
``demapper``        intake and ring, profile choice, extraction, container slots, write-out
``circuit_ram``     block RAM with a read-write port and a read port
==================  ===========================================================================

Line ingress
------------

RCLK and RDATA pass a three-flop ``sync_bits``. A rising edge of the synchronized RCLK takes the
synchronized RDATA bit in the same cycle, and the bit is also given to the framers on
``line_valid`` and ``line_bit`` one cycle later. A bit taken in the cycle of ``frame_tick`` belongs
to the window that closes.

Bits are packed most significant first. Every whole byte is offered to the mapper with its
container offset (3 to 35) and the RAM half of its window, and waits in a one-byte register until
the mapper takes it. At the close the port latches three values for the whole next frame: the
control byte, the partial last byte padded with ones, and the payload bit count.

A window is *bad* when it saw 32 line bits without an RCLK edge (1,172 cycles at E1, 1,555 at
DS1), or when its count is outside ``NOM`` +- 1. A bad window, and every window while LOS is
declared, closes as a LOS container: ``CNT`` = 3, a count of 0 (so every payload bit is sent as
1) and ``RUN`` advanced by ``NOM``. A bad window declares LOS and clears the good-window count.
LOS clears after 64 consecutive good windows, and the 64th of them is still sent as LOS. LOS is
declared at reset, so the first 64 windows after a reset carry all ones.

A count outside ``NOM`` +- 1 cannot be encoded in ``CNT``, which is why it is treated as LOS too. A
line port finishes a byte every 293 cycles at E1 (389 at DS1), and the mapper visits it every 32
cycles. A byte finished while the previous one still waits replaces it, which can only happen on a
line clocked above 18 MHz, and such a window is bad anyway.

Mapper
------

Frame timer and handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

``frame_tick`` is high for one cycle every 9,375 cycles, first 9,375 cycles after reset.
``frame_count`` holds the ``FC`` of the frame that the next tick starts and increments after the
tick, so the first frame after reset has ``FC`` = 0. ``LIDX`` is ``FC`` mod the number of
profiles, kept as a counter that restarts with ``FC`` = 0.

The handshake inputs are sampled in the cycle of ``frame_tick`` and apply to frame ``frame_count``.
A switch at frame ``N`` is therefore made by driving ``cur_profile`` with the new profile while
``frame_count`` - ``N`` >= 0. The frame keeps what was sampled, its profile and ``P`` included, to
its end, so the handshake may change its outputs at any time after the tick. ``NXT`` is sent equal
to ``CUR`` while ``ann`` is low, and mask bits of profiles that do not exist are sent as 0.

A frame is sent only when ``table_ready`` is high and ``cur_profile`` names an existing profile.
Otherwise the tick is counted in ``skipped_frames`` and no frame is sent. ``FC`` advances either
way.

Container RAM
~~~~~~~~~~~~~

The container RAM holds two halves of 16 circuits x 64 bytes, addressed ``{half, circuit,
offset}``. The line ports write the open window's half while the mapper reads the other half. Only
payload bytes that are complete are written. Control bytes and partial last bytes come from the
ports' close registers, so the close itself writes nothing.

Two copies of the RAM give four read ports, one per byte lane (lanes 0 and 1 on the first copy,
2 and 3 on the second). A write goes to port A of both copies. To keep reads and writes apart,
words issue only in even cycles of a two-cycle phase, and container bytes are written only in odd
cycles. The phase is set by the tick, so a frame's words issue at fixed times after it. A scan
visits one line port in every write cycle, which is every port once in 32 cycles.

Bytes finished just before the tick can wait up to 32 cycles for their write, so the frame's first
word issues after a guard of 40 cycles. The guard also covers the header CRC, which is formed one
byte a cycle in cycles 1 to 14 after the tick.

Gather pipeline
~~~~~~~~~~~~~~~

A frame is cut into *segments*, each a piece of one run that stays inside one word: the four
header words, then the body segments from ``run_walker``. The walker prefetches list entries from
the table's first port one a cycle into a three-place queue, keeps a container offset per
circuit, and gives one segment a cycle of up to four bytes.

====================  ===========================================================================
Stage                 Work
====================  ===========================================================================
segment               header word, walker segment or the pad that closes a cut frame
assembly              lanes of the segment placed into the word being built
word                  a complete word waits for its issue cycle
issue                 RAM addresses to both copies, and for every lane a source and byte
read                  RAM data of the lanes that use it, merged with the issued bytes
output                eight-word FIFO toward the link transmitter
====================  ===========================================================================

For a circuit lane at container offset ``o`` with payload index ``i`` = ``o`` - 3, the byte is
the control byte for ``o`` < 3, the RAM byte for ``i`` < count / 8, the padded partial byte for
``i`` = count / 8 when count mod 8 is not 0, and 0xFF otherwise. A lane of the Ethernet owner
takes the next byte of the Ethernet stream, a lane after the end entry or of an unknown owner
carries 0xFF, and a header lane takes its header byte.

A word issues in an even cycle when the output FIFO has room for every word in flight and the
Ethernet staging holds as many bytes as the word has Ethernet lanes. A word that cannot issue
holds the assembly and the walker. The Ethernet staging is eight bytes, refilled one input word
at a time while it holds four bytes or fewer, so ``eth_ready`` depends on registers only. The
Ethernet source must never run dry inside a frame, because a stall there delays the frame.

A run list whose runs are all four bytes or longer and start on word boundaries, such as the
default list, gives one word in every issue cycle. Short runs need more than one segment a word,
and a word with three or four segments misses its issue cycle. The worst list adds at most one
cycle per entry, which is 512 cycles (6.8 us) a frame.

Output and late frames
~~~~~~~~~~~~~~~~~~~~~~

Words leave on ``tx_data`` with byte 0 of the frame in bits 31:24, ``tx_sof`` on the first and
``tx_eof`` on the last. With the FIFO empty, the first word is offered 45 cycles after
``frame_tick`` and a word follows every second cycle. A frame that is still being sent at the next
tick is cut: the word being built is completed with 0xFF and carries ``tx_eof``, the cut is counted
in ``late_frames``, and the next frame starts as usual. The far end finds the cut frame's length
wrong and drops it, and its fill rule covers the lost containers. Only a stalled transmitter causes
a cut.

Profile table
-------------

The run lists are one block RAM array of ``PROFILE_COUNT`` x 512 entries of 18 bits, addressed
``profile`` x 512 + ``index``: four DP16KD for eight profiles and five for ten. The demapper has
port B to itself. Port A serves, in order of priority, the mapper, the reset loader, host writes
and the list check, each with one cycle of read latency.

After reset the loader writes the default list of every profile (18 entries) and the ``P``
registers take the ladder of the specification. Profiles 8 and 9 of a ten-profile build take
``P`` = 780 until the host sets them. The list check then runs over every list, and ``ready`` is
raised once all of them are checked, 313 cycles after reset with eight profiles.

The list check walks a list until its end entry, forms ``LCRC`` and tests the rules of the
specification: lengths adding to ``P`` - 16, 36 bytes per circuit, no length of 0 and no owner
other than 0 to 16 and 31 before the end entry, an end entry within 512 places. The result goes to
``list_crc`` and ``list_valid``. A host write to a list clears its ``list_valid``. ``host_check``
and a write of ``P`` queue a new check of that list, shown by ``list_checking``, and restart the
check when that list is the one being checked. A host write to the list being checked stops its
check until the host asks again. A ``P`` write is taken only for a multiple of four from 592 to
8,188.

Demapper
--------

Intake and ring
~~~~~~~~~~~~~~~

Words from the receive FIFO are written into a ring of 2,048 words. A word with ``rx_sof`` starts a
frame, and words outside a frame are discarded. The header is taken from words 0 to 3 and
``HCRC`` is checked as they arrive. A frame ends at ``rx_eof``. A frame that reaches 2,047 words
without one, or that is interrupted by a new ``rx_sof``, is dropped.

``start_seen`` (the receiver's ``frame_start``, one cycle per start column) pushes the current
``tick`` into a four-entry stamp queue, and the frame's first word pops the oldest stamp. The
pulse and the first word cross into ``core_clk`` by different synchronizers, so:

* a first word that finds the queue empty waits up to 31 cycles for its stamp, and then takes
  ``tick`` itself;
* a stamp that has waited more than 64 cycles while the receive FIFO is empty belongs to a frame
  the receiver dropped on overflow, and is discarded, so that later frames do not take the stamp
  of the frame before them;
* a push into a full queue replaces the oldest stamp.

``rx_ready`` is low during reset and until the table is ready, for the two decision cycles after
every frame end, when the frame queue is full, while a first word waits for its stamp, and when
the ring has fewer than three free words ahead of the oldest word still needed.

Profile choice and length check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The length is the frame's word count times four.

* A good header (``HCRC`` checks and the frame has at least four words) gives the number ``FC``
  and the profile ``CUR``. The frame is accepted when the length equals ``P`` of ``CUR``.
  Otherwise it is dropped and counted as a length mismatch, because a good header over a wrong
  length means the link lost or gained words.
* A bad header gives the number of the previous frame plus one. The profile assumed is the
  announced one when an announced switch frame has been reached and no good header has been seen
  since it, and the last good ``CUR`` otherwise. The frame is accepted with that profile when the
  length fits. Otherwise, when the length equals the ``P`` of another profile, the frame is
  demapped with the lowest such profile and counted as a length mismatch. A length that fits no
  profile drops the frame, also counted as a length mismatch.
* Before the first good header after reset, frames with a bad header are dropped, because they
  have no number.

Every frame that was given a number, accepted or not, becomes the previous frame. Every good
header updates the far header outputs (``far_valid`` for one cycle) and the announcement state. A
good header with ``ANN`` and a valid ``SW`` raises ``switch_valid`` with the absolute frame ``N``.
An accepted frame raises ``frame_valid`` with its number and stamp three cycles after its last
word was taken and enters the frame queue (four places).

Far-end restart
~~~~~~~~~~~~~~~

A far end that restarts begins its ``FC`` again, so the demapper compares every good header's
``FC`` with the number it expects, the previous frame's number plus one. When the two are more than
32 apart, the difference is held as a candidate jump. The next good header confirms it when it
continues the new count, also across bad headers in between, because those are numbered from the
candidate. A confirmed jump raises ``restart`` for one cycle, in the cycle of the confirming
frame's ``frame_valid``, and increments ``restarts``. Any other good header drops the candidate.

The expected number does not move to the candidate before it is confirmed. Otherwise a single
header with a wrong ``FC`` and a good ``HCRC`` would make the return to the true count look like a
second jump, which the frame after it would confirm. The frames themselves are numbered from their
headers as before.

At the top level ``restart`` is ORed into the recovery channel's ``link_down``. A locked tracker
then declares loss of frame, holds every loop and sends AIS, and anchors again on the new count. A
tracker already in hunt only loses its steady run, which puts the anchor two frames later. The same
happens after a long outage, because a far end that kept counting also comes back more than 32
frames away. A far end whose count before the restart had not passed frame 32 is not seen.

Extraction
~~~~~~~~~~

Extraction of a queued frame starts when a container slot is free. ``run_walker`` walks the
frame's list on the table's port B, reading the ring one word a cycle. A circuit byte is written
into the slot RAM at ``slot`` x 576 + ``circuit`` x 36 + ``offset``, one byte a cycle. An Ethernet
segment leaves in one cycle on ``eth_data``, left-aligned, with ``eth_count`` bytes. Ring words are
released as the walk passes them. The slot RAM holds three slots in one DP16KD.

Write-out and fill
~~~~~~~~~~~~~~~~~~

Committed slots are written out in frame order, circuit 0 to 15, one byte a cycle on the shared
write port. For a slot of frame ``n`` the gap ``g`` = ``n`` - ``held`` is taken from the number
``held`` of the last frame written out. With ``g`` = 1 every container is checked, and with 2 <=
``g`` <= 32 every circuit is filled for ``L`` = ``g`` - 1 missing frames (one fill event per gap).
Any other gap, and the first frame after reset, writes no fill.

For each circuit:

#. Offsets 0 to 2 are read in three cycles and each bit is taken as the majority of the three.
#. ``n`` is ``NOM`` - 1 + ``CNT`` for ``CNT`` < 3 and ``NOM`` (all ones) for ``CNT`` = 3.
   ``NOM`` follows a copy of ``mode`` that the demapper registers, one cycle behind the register
   bank, so the selection by circuit starts from flip-flops beside the demapper. Synthesis merges
   the copy with the recovery channel's identical one in its first stage. A mode change disables
   the circuit for 3 ms, so the delay is never seen.
#. ``x`` = ``RUN`` - ``n`` - ``RUN(last)`` mod 64. In sequence, ``x`` other than 0 is a container
   error, and so is a control byte whose three copies hold no two equal bytes. With a gap,
   ``d`` = (``x`` - ``L`` (``NOM`` - 1)) mod 64, and ``M`` = ``L`` (``NOM`` - 1) + ``d`` when
   ``d`` <= 2 ``L``. A larger ``d`` has no solution, so ``M`` = ``L`` x ``NOM`` is written and a
   container error is counted.
#. ``M`` fill bits of 1 go out in bytes of eight, the last with the remainder.
#. The ``n`` payload bits follow, eight a write, from offset 3 on, the last write with the
   remainder.
#. ``RUN(last)`` takes the received ``RUN``.

After circuit 15, ``land_valid`` is raised with the frame number in the cycle after the frame's
last write, and the slot is freed. The port carries at most one write a cycle and the writes of
one circuit are in order, but their spacing is not fixed: a few idle cycles separate the control
reads, the fill and the payload.

Counters
~~~~~~~~

The host's counter bank takes the demapper's events as one-cycle pulses: ``container_error[c]``
and ``fill_event[c]`` for each circuit, raised in the cycle that decides the circuit's fill, and
``restart``. The 16-bit counters below are kept for the testbenches and the registers that still
read them. They wrap and clear at reset.

======================  ========================================================================
Counter                 Counts
======================  ========================================================================
``hcrc_errors``         headers whose ``HCRC`` failed, runt frames included
``length_mismatches``   numbered frames whose length differs from ``P`` of the profile chosen
``dropped_frames``      frames not demapped: no length fits, no number, interrupted, too long
``container_errors``    containers with split control copies, in-sequence ``RUN`` disagreements and gaps with no solution
``fill_events``         gaps filled (one per gap, not per circuit, where ``fill_event`` pulses per circuit)
``error_words``         words taken with ``rx_error``, which are otherwise used as they are
``restarts``            far-end restarts confirmed
``late_frames``         mapper frames cut at the next tick
``skipped_frames``      ticks without a frame (table not ready, or no such profile)
======================  ========================================================================

Reset
-----

Every unit here resets with the ``core_clk`` reset alone. The mapper's timer, ``FC``, container
RAM halves and output FIFO restart, and the line ports declare LOS. The table reloads its default
lists and sizes and checks them, so host changes are lost. The demapper drops its ring, queue and
slots, forgets the held ``RUN`` values and the frame numbering, and does not take a word until the
table is ready again. No RAM content needs clearing, because nothing is read before it is written
again.

Margins
-------

The transmitter sends a start column once 128 words of a frame are queued and then takes one word
every 40 ns (3 cycles). The mapper issues one word every two cycles, so it stays ahead, and the
frame's last word enters the 512-word transmit FIFO at the following times after the tick
(default lists, measured in the loopback bench, 45 cycles to the first word in every profile):

=======  ======  ===================  ==============  ==========================
Profile  Words   Last word in FIFO    Frame on link   Time left before the tick
=======  ======  ===================  ==============  ==========================
0        1,952   4,620 (61.6 us)      78.2 us         63.4 us
1        1,562   3,450 (46.0 us)      62.6 us         79.0 us
2        1,171   2,385 (31.8 us)      46.9 us         93.2 us
3        976     1,995 (26.6 us)      39.1 us         98.4 us
4        781     1,605 (21.4 us)      31.3 us         103.6 us
5        585     1,213 (16.2 us)      23.5 us         108.8 us
6        390     823 (11.0 us)        15.7 us         114.0 us
7        195     433 (5.8 us)         7.9 us          119.2 us
=======  ======  ===================  ==============  ==========================

The link time is (``P``/4 + 2) columns of 40 ns. The tightest case is profile 0 with the worst
list, which adds at most 6.8 us, still more than 56 us before the next tick.

Demapper figures, for frames of profile 0 with the default list:

* Extraction takes 576 cycles for the containers and 1,804 for the Ethernet bytes, 31.8 us.
* Write-out takes 39 cycles per E1 circuit and 31 per DS1 circuit, at most 626 cycles (8.3 us).
* A frame lands about 40 us after its last word when no fill is due.
* After 31 lost frames the fill adds up to 16 x 996 cycles, so one write-out takes 221 us (1.8
  frames). The next two frames wait in the other two slots, so the third slot is what keeps the
  ring from backing up into the receive FIFO.
* The ring keeps 93 words beyond the largest frame (1,952 words). Extraction moves at least one
  byte a cycle, while the link adds 4/3 bytes a cycle to the next frame. With the default list
  the slow part is the 576 container bytes, so the writer gains at most 192 bytes (48 words) and is
  never stopped. A list built to be slow has at most 1,566 single-byte cycles (the containers and
  two per Ethernet run), so the writer gains up to 522 bytes and can be held for about 38 words
  (115 cycles), which the receive FIFO must hold.

Departures from the interfaces
------------------------------

* The mapper holds the 16 line ports. It adds ``frame_count``, ``los``, ``line_valid`` and
  ``line_bit`` (the sampled line for the framers), ``late_frames`` and ``skipped_frames``, and the
  table's ``payload_bytes`` and ``list_crc`` as inputs. The Ethernet input is a 32-bit word stream,
  because a byte stream cannot feed four lanes a cycle.
* The demapper adds ``mode[15:0]`` (``NOM`` per circuit for the fill), takes ``start_seen`` after
  ``toggle_sync`` at the top level, and gives the Ethernet bytes as ``eth_data`` with
  ``eth_count``. It adds ``restart``, which the top level ORs into the recovery channel's
  ``link_down`` and which is counted as far-end restarts (counter 0x0305), and the ``restarts``
  count of the same events.
* ``profile_table`` has ``ready``, ``list_valid`` and ``list_checking`` besides the ports named
  in the interfaces, and its host side is ``host_write`` with ``host_write_ready``,
  ``host_size_write`` and ``host_check``.
