SDRAM controller and interface
==============================

The frame rings live in one 8M x 32 SDR SDRAM (4 banks x 4,096 rows x 512 columns) run at 100 MHz on ``mem_clk`` with CAS latency 3 and bursts of eight. ``sdram_controller`` gives every slot its own row, so a frame of 17 to 501 words is one ACTIVATE, one to 63 READ or WRITE bursts in column order and an auto precharge on the last burst. The controller holds two commands: the current one, whose row is open and which owns the data bus, and the next one, whose row is opened while the current one bursts. Writes that cannot go next wait in a write queue of four entries, so reads pass them. Bursts of one frame follow each other every eight cycles, so the data bus carries a frame without gaps, and between frames it loses only the turnaround or, when both frames fall in one bank, the bank's close time.

Every controller output is a flip-flop, and ``sdram_pads`` adds one more I/O register on ``mem_clk`` for every pin, the read capture included. The SDRAM clock pin is the only load of the shifted PLL output, so no data path crosses from it. The controller makes one decision a cycle and passes it through an issue register before the output register, which keeps the command choice off the write-data path.

The part
--------

The specification assumes the SDRAM only by its organisation and four figures. The rest are typed here from the data sheet of a typical 8M x 32 part at the 143 MHz speed grade, ISSI "IS42S32800J 8M x 32 256Mb Synchronous DRAM", and were not read from that data sheet here. Every figure below is an assumption until the customer's part is named.

========  ===========  ===========================================  ========================
Figure    Value        Meaning                                      Controller (100 MHz)
========  ===========  ===========================================  ========================
tRCD      18 ns        ACTIVATE to READ or WRITE                    3 cycles by structure
tRP       18 ns        precharge to ACTIVATE                        2 cycles
tRAS      42 ns        ACTIVATE to precharge (max 100 us)           met by at least 3 bursts
tRC       60 ns        ACTIVATE to ACTIVATE, one bank               6 cycles
tWR       2 clocks     last write data to precharge                 2 cycles
tRRD      12 ns        ACTIVATE to ACTIVATE, two banks              2 cycles
tMRD      2 clocks     LOAD MODE to the next command                4 cycles by structure
tRFC      60 ns        AUTO REFRESH to the next command             7 cycles
tREFI     7.8 us       average refresh interval (64 ms / 8,192)     750 cycles
tAC       5.4 ns max   clock to read data valid, CAS latency 3      budget below
tOH       2.5 ns min   read data hold after the next clock          budget below
tIS, tIH  1.5, 0.8 ns  input setup and hold (command, address, DQ)  budget below
tLZ, tHZ  1.0, 5.4 ns  data bus driven after, released by           budget below
========  ===========  ===========================================  ========================

tRCD, tRP, tRC and tREFI are the specification's figures. tRFC is taken as tRC and given one spare cycle, because parts of this density ask for 60 to 70 ns.

Address map
-----------

Slot ``s`` of ring ``c`` is one row. Word ``w`` of the slot (the descriptor is word 0) is column ``w``.

===========  =====================================================
SDRAM field  Value
===========  =====================================================
bank         ``s`` [1:0]
row (A11:0)  {``c``, ``s`` [10:2]}, A12 is 0
column       ``w``, bursts start at columns 8 ``b`` (A8:3 = ``b``, A2:0 = 0)
A10          1 on the last burst of a frame (auto precharge), else 0
===========  =====================================================

Consecutive slots of a ring fall in consecutive banks, so a ring read or written in order never meets the bank of the frame before it.

Memory-side rules
-----------------

All signals are in ``mem_clk``. A transfer happens in a cycle where valid and ready are both high.

- ``command_ready`` is high only when the power-up sequence is complete, the next-command slot is free and the check of the head command passed in the previous cycle. It therefore rises at least one cycle after ``command_valid``, and it is low in the cycle after an accept. A write at the head is also held back while the oldest queued write may go next.
- A write is accepted whenever the next-command slot is free and the write queue has room, whether its data is in or not. It is decided in its second cycle in nxt, from a check made in its first. It is confirmed when no write is queued, ``wdata_level`` >= ``command_words`` + the words of confirmed writes not yet taken from the write-data FIFO, and fewer than two writes are between confirmation and the take of their completion. Otherwise it is set aside into the write queue. The oldest queued write goes next under the same check. ``wdata_level`` counts every word held, the one at ``wdata`` included, as the queue unit registers it. A word taken leaves the claim two cycles later, so a level that lags the FIFO by up to two cycles is still safe.
- A read is accepted when ``rdata_space`` >= 512 + the reserve. A read reserves 512 words when accepted. Once its descriptor is decoded the reserve drops to the words it will deliver, and each delivered word leaves the reserve two cycles later. With the queue unit's read-data FIFO of 512 words, a read is accepted only when the FIFO is empty and the read before it has delivered its last word.
- A write streams its words from the write-data FIFO in bursts of eight. ``wdata_ready`` is high in the cycle before each word appears at ``dq_out``, and only while ``wdata_valid`` is high. The beats of the last burst past the frame's last word take no word and are written with ``dqm`` = 1111.
- ``done_valid`` rises in the cycle in which the write's last WRITE is at the controller output, with the command's class and slot. Completions leave in write order, and the controller holds at most two.
- A read delivers 1 + ceil(``L``/4) words, where ``L`` is the length field of the descriptor it reads first, clamped to 17 to 501 words (``L`` of 60 or less, 0 included, gives 17, and ``L`` above 2,000 gives 501), so a damaged descriptor still ends in a bounded read with ``rdata_last``. The descriptor is the first word. ``rdata_last`` marks the last word, and ``rdata_class`` and ``rdata_slot`` hold the command's class and slot on every word. The read issues ceil(words/8) bursts, at least 3 and at most 63, and drops the beats of the last burst past the last word.
- A read goes ahead of every queued write except one of its own slot. Writes keep their order among themselves, reads keep theirs, and no write passes a read, because the commands behind a read stay in the command FIFO until the read is next.

Reads ahead of writes
~~~~~~~~~~~~~~~~~~~~~

The queue pointer pipeline was model-checked with a controller that runs one command FIFO in order, and its commit rule relies on completions arriving in write order. Letting reads pass writes keeps that rule, for these reasons:

- Writes are never reordered among themselves, so completions still leave in write order, and the commit check still sees every ring's completions in ring order.
- The queue manager reads only a committed slot, and a slot is committed only after its completion has come back, which the controller sends once the write's last burst is at its output. When a read reaches the controller, the write of its slot has therefore left the write queue and nxt, and the SDRAM gets the READ after the last WRITE of that row. A newer write of the same slot needs the slot released first, which needs this read's data, so no queued write ever names the slot of a read from the queue unit. The controller's own slot check never acts for the queue unit, and it keeps the controller right for any other user (the order test of ``tests/sdram`` writes, reads and rewrites one slot).
- Reads are never reordered among themselves, so read data returns in issue order and the releases of one ring come in ring order, which the queue unit's stray-return rule uses.

The model's assumptions stop at the memory rule. One model step executes the head of a single command FIFO, so the model never runs a read ahead of an older write, and its list of what it leaves out says that the controller does not reorder commands. The argument above covers the difference, and the model was not run again. Its other assumptions (completions in write order, read data per queue in order, either return FIFO seen first) still hold.

Command sequences
-----------------

Cycles are counted at the controller outputs. The pins show each command one cycle later, through the pad registers. Between commands the controller sends NOP with CKE high and ``dqm`` = 0000.

==========================================  ================================================================
Event                                       Cycle
==========================================  ================================================================
command accepted                            ``a``
ACTIVATE of its row, controller idle        ``a`` + 3
first READ or WRITE of the row              3 or more after its ACTIVATE
next burst of the same frame                8 after the burst before
first word of a READ at ``dq_in``            5 after the READ
first word at ``rdata``                     6 after the READ, then one word a cycle
ACTIVATE to ACTIVATE                        2 or more (two banks), 6 or more (one bank)
==========================================  ================================================================

Between the last burst of one frame (cycle ``l``) and the first burst of the next, the gap depends on the directions and the banks:

=====================  =============  =============
Directions             Other bank     Same bank
=====================  =============  =============
write, then write      ``l`` + 8      ``l`` + 15
write, then read       ``l`` + 8      ``l`` + 15
read, then read        ``l`` + 8      ``l`` + 16
read, then write       ``l`` + 12     ``l`` + 16
=====================  =============  =============

The interleave rule is this. The next command's ACTIVATE is issued in any cycle in which no burst is due, no refresh is owed, its bank has no open row, its bank's timer has run out and tRRD has passed since the last ACTIVATE. A bank's timer runs 12 cycles after a WRITE with auto precharge (the last data, tWR and tRP), 13 after a READ with auto precharge (the CAS latency, the burst and tRP), 6 after an ACTIVATE and 7 after an AUTO REFRESH. A read after a write needs no gap, because the write's last word leaves with the burst before the READ. A write after a read waits 12 cycles, so that the SDRAM has released the bus (see Timing budget).

Power-up and reset
~~~~~~~~~~~~~~~~~~

While ``mem_rst`` is high the outputs hold CKE low, DESELECT (CS_n high), ``dqm`` = 1111 and ``dq_enable`` low, and ``command_ready``, ``wdata_ready``, ``done_valid`` and ``rdata_valid`` are low in every cycle of the reset. Counting from the first cycle without reset as cycle 0:

=============  ==================================================
Cycle          Output
=============  ==================================================
0              still the reset values
1 to 20,000    NOP with CKE high (200 us)
20,001         PRECHARGE with A10 high (all banks)
20,003         first of eight AUTO REFRESH, 7 cycles apart
20,052         last AUTO REFRESH
20,059         LOAD MODE, A = 0x033 (burst write, CAS latency 3, sequential, burst of eight), BA = 0
20,062         ``command_ready`` can rise, refresh timer starts
20,065         earliest ACTIVATE
=============  ==================================================

We send eight refreshes rather than the two the minimum asks for, because some parts of this density ask for eight. A ``mem_clk`` reset alone repeats this sequence exactly. Commands, write data, completions and read data in flight are lost, as the crossing FIFOs of the queue unit clear, and the SDRAM is not refreshed for at least 200 us, so its contents are lost too.

Core-side reset
~~~~~~~~~~~~~~~

The top level resets ``mem_clk`` with every ``core_clk`` reset, but the controller does not rely on it. A ``core_clk`` reset alone empties the write-data FIFO under the writes that the controller holds, and a write that went on would take the words of later writes from the queue unit's next life. The controller therefore watches for the reset itself and drops every write it holds.

The reset is seen in either of two ways:

- ``rdata_space`` reads 0. The queue unit's read-data crossing refuses words only in its reset handshake, because a read is accepted only into its empty FIFO of 512 words and brings at most 501, so the space never falls to 0 in service. The handshake of the read-data crossing runs together with that of the write-data and command crossings, which share the ``core_clk`` reset.
- A beat of a write owes a word and ``wdata_valid`` is low. The claims make sure that every word of a confirmed write is in the FIFO before its first burst, so this happens only when a reset has emptied the FIFO.

The controller registers the detection as ``flush``, which stays high for as long as either sign lasts. While ``flush`` is high:

- no command is accepted, no queued write is taken and no write is confirmed or set aside;
- the write queue is emptied, and a write in nxt whose row is not open yet is dropped, including a write still waiting for its data;
- a write whose row is open, in nxt or in cur, is marked dead. Its bursts are issued as planned, so the bank timing stays legal, but every beat is masked (``dqm`` = 1111), it takes no word and it posts no completion;
- the write claims and the completions not yet taken are cleared.

A beat takes a word only while ``wdata_valid`` is high, so the cycle before ``flush`` rises cannot take one either. Reads are left as they are. Their data enters the new read-data FIFO after the handshake, and the queue unit drops it by its stray-return rule. A new command can be written only after the command crossing's core side has seen its handshake end, and it then crosses two synchronizer stages and two registers, so it reaches the controller about five ``mem_clk`` cycles after ``flush`` has fallen and is never taken for an old one.

The queue review bench resets ``core_clk`` alone during an SDRAM write (``reset_write_core_alone``) and alternates resets with and without ``mem_clk`` while frames are handed over (``ready``). Before this defence both failed with words taken from the empty write-data FIFO. They now pass, with every frame made after the reset delivered in order and no SDRAM model failure.

Refresh
~~~~~~~

A timer requests a refresh every 750 cycles (7.5 us) from the end of the power-up sequence, and a counter keeps up to three owed requests. While a refresh is owed no ACTIVATE is issued. The refresh waits for the current command and for a next command whose row is already open, and it is issued once no row is open and every bank timer has run out. Owed refreshes are issued 7 cycles apart. The average interval is therefore exactly 7.5 us. The longest interval is 750 cycles plus the longest wait of two commands of 63 bursts with their close times, at most 1,790 cycles (17.9 us), against the eight postponed refreshes (70.3 us) a part allows. Benches measured 16.2 us.

Timing budget
-------------

nextpnr does not time the paths to and from the pins, so the interface rests on the figures below. The I/O register, pad and board figures are assumptions typical of LVCMOS33 I/O registers on a primary clock, and must be replaced by measured or data-sheet figures when the board exists. Times are taken from the ``mem_clk`` edge at the I/O registers.

============================================================  =============================  =======
Figure                                                        Value                          Status
============================================================  =============================  =======
output register to pin, every SDRAM output and the clock pin  3.0 to 4.5 ns                  assumed
skew of the clock pin to any other output, board included     0.6 ns                         assumed
board round trip, clock out and data back                     0.6 to 1.2 ns                  assumed
data stable at the pin for the input register                 1.8 to 0.6 ns before the edge  assumed
============================================================  =============================  =======

The input window follows from an input buffer of 0.8 to 1.6 ns and 0.2 ns of register setup and of hold. Let the SDRAM clock pin rise ``p`` after the ``mem_clk`` edge that launches a command, and let ``T`` = 10 ns.

- Command, address, DQM and write data change at the pins with the launching edge and are taken by the SDRAM at the shifted edge that follows. Setup needs ``p`` - 0.6 >= 1.5 ns, so ``p`` >= 2.1 ns. Hold needs ``T`` - ``p`` - 0.6 >= 0.8 ns, so ``p`` <= 8.6 ns.
- Read data of a READ launched at edge ``k`` is valid at the FPGA pins from ``p`` + 4.5 + 1.2 + 2 ``T`` + 5.4 = ``p`` + 31.1 ns to ``p`` + 3.0 + 0.6 + 3 ``T`` + 2.5 = ``p`` + 36.1 ns after ``k``. The input register takes it at edge ``k`` + 4 (40 ns), which needs ``p`` + 31.1 <= 38.2 and ``p`` + 36.1 >= 39.4, so 3.3 ns <= ``p`` <= 7.1 ns.

Both hold for ``p`` from 3.3 to 7.1 ns with these lumped figures. The budget of record is the routed one (I/O timing budgets, SDRAM), which allows 5.144 to 8.577 ns on grade 8. The PLL sets ``p`` in eighths of the 1.667 ns VCO cycle (``SDRAM_CLOCK_EIGHTHS`` of ``clock_reset``, with ``CLKOS2_CPHASE`` = 5 + eighths / 8 and ``CLKOS2_FPHASE`` = eighths mod 8). We set 25 eighths, 3.125 VCO cycles, which is 5.208 ns or 187.5 degrees, 0.064 ns inside the early end of the routed window.

========================  ==========  ==========  ==========  ==========
Phase                     Read setup  Read hold   Cmd setup   Cmd hold
========================  ==========  ==========  ==========  ==========
36 eighths (7.500 ns)     -0.40 ns    4.20 ns     5.40 ns     1.10 ns
25 eighths (5.208 ns)     1.89 ns     1.91 ns     3.11 ns     3.39 ns
========================  ==========  ==========  ==========  ==========

The earlier 270 degrees missed the read setup by 0.4 ns under these figures. ``READ_DELAY`` (5) is the count of ``mem_clk`` cycles from a READ at the controller output to its first word at ``dq_in``: one pad register, the CAS latency and the input register. A phase outside the routed window would need another capture edge and another ``READ_DELAY``.

The bus turns around without contention. After a READ at edge ``k`` the SDRAM releases DQ at most 10 ``T`` + ``p`` + 4.5 + 0.6 + tHZ = 115.7 ns after ``k``, and a WRITE follows at ``k`` + 12 at the earliest, driving from 123.0 ns. After a WRITE's last word at edge ``w`` + 7 the FPGA releases DQ from edge ``w`` + 8, and a READ at ``w`` + 8 makes the SDRAM drive no earlier than two cycles later.

Efficiency
----------

A 1,518-byte frame is 381 words, 48 bursts, 384 cycles of the data bus with 3 masked beats. Under full load writes and reads alternate in the command FIFO. A pair costs 768 cycles, plus 4 for the read-to-write turnaround, for 762 words, which is 98.7%. A refresh delays the next burst by the close time, tRFC and the ACTIVATE it held back, 14 cycles after a write and 11 after a read, 12.5 on average every 750 cycles, a factor of 0.983. Bus efficiency is therefore 97.1%, or 3.11 Gb/s of the 3.2 Gb/s, against the specification's 70% (2.24 Gb/s). A pair that meets in one bank loses 7 cycles more (0.9%). The specification's load, 1.97 Gb/s of writes and 0.46 Gb/s of reads, takes 78% of the bus at this efficiency, so at 1,518-byte frames the memory does not need the receive FIFOs' class drop.

======================================  ==========  =========================
Case                                    Derived     Bring-up bench
======================================  ==========  =========================
1,518 bytes, writes and reads           97.1%       97.0% (1,000 pairs)
2,000 bytes, writes and reads           97.4%       97.5% (500 pairs)
64 bytes, writes and reads              64.3%       64.2% (1,000 pairs)
======================================  ==========  =========================

The bench frames use rings in slot order, so pairs rarely meet in one bank, and its read-data FIFO drains at 75 MHz as the core's does. Minimum-size frames are the weak case: 17 words take three bursts (24 cycles), so with the turnaround a pair moves 34 words in 52 cycles. Both ports at line rate with 64-byte frames offer 2.98 million frames a second, and the memory writes and reads 1.89 million a second, so at small frames the receive FIFOs' class drop does the limiting.

A read that follows another read in the command FIFO waits until the read-data FIFO has drained, because the queue unit's FIFO holds 512 words. For 1,518-byte frames the core drains 381 words at 75 MHz in 5.1 us, 1.3 us longer than the SDRAM takes to deliver them.

A read waits only for the two commands the controller holds, because writes ahead of it in the command FIFO are taken into the write queue and a write whose data is still arriving is set aside there, unless the write queue is already full with four writes waiting for their data. Each write takes the bus for at most 63 bursts and a same-bank gap, 511 cycles. With two writes of 2,000 bytes ahead, two refreshes of at most 15 cycles, the accept, the set-aside cycles and the READ latency, the read's first word reaches ``rdata`` at most 2 x 511 + 2 x 15 + 12 = 1,064 cycles (10.6 us) after the read reached the head of the command FIFO, against 26.2 us when the controller ran one FIFO in order.

The queue unit's prefetch credit allows two frames read ahead, so the read wait sets how fast small frames leave behind large writes. A bench (not committed) measured the egress case below at profile 0 (7,216 Ethernet bytes a radio frame, taken at 100 Mbyte/s after the containers) for 3 ms, with port 0 sending class 0 at 2,000 bytes back to back at 1 Gb/s and port 1 sending class 7 at 64 bytes every 2.24 us.

====================================  ===================  ===================
Figure                                In order             Reads ahead
====================================  ===================  ===================
class-7 frames sent of 1,339          682                  1,320
class-7 ring, most slots in use       656                  52
idle share of the Ethernet bytes      72.8%                29.2% (queue unit with the mapper taking 100 Mbyte/s, not the device)
class-0 frames sent of 185            1                    18
====================================  ===================  ===================

The remaining idles come from the two-frame credit. A 64-byte frame leaves in 0.7 us at the link rate, which is shorter than a read's round trip behind a write, so the encapsulator often waits for the next frame while the class-0 ring is full. A credit counted in words, with a prefetch of about 2,048 words, would cover that round trip. We did not make it, because the specification fixes the prefetch at two frames and the queue tests check a credit of two frames.

Implementation
--------------

``flow/ooc_sdram.sh`` lints the controller (``verilator --lint-only -Wall``), synthesizes it with Yosys without wide LUTs, as the whole design is synthesized, and places and routes it out of context with nextpnr-ecp5 on grade 8 against 133 MHz, a third above ``mem_clk``. It takes about 15 s a seed on an idle machine and about a minute on a loaded one. The run record is ``runs/ooc/sdram-grade8.md``. With ``ethernet_core`` as its third argument the same flow places the whole Ethernet side (3.5 minutes), recorded in ``runs/ooc/sdram-ethernet-core.md``, where the receive clocks miss their third of margin on both seeds run (148.5 to 167.1 MHz against 167) and ``mem_clk`` reaches 145.5 to 151.8 MHz. Those figures are from the controller before its write queue.

=====  ====  =====  ====  ===  ======  ===========
Seed   LUT4  CCU2C  COMB  FF   DP16KD  Fmax (MHz)
=====  ====  =====  ====  ===  ======  ===========
1      554   80     812   579  0       147.6
2      554   80     812   579  0       167.6
3      554   80     812   579  0       164.6
4      554   80     812   579  0       164.3
=====  ====  =====  ====  ===  ======  ===========

The defence against a core-side reset adds 18 LUT4 and 5 flip-flops. With it, seed 1 gives 572 LUT4, 584 FF and 153.3 MHz, against 554, 579 and 147.6 MHz without it, so the third of margin holds.

The row and the word count of the write queue's four entries sit in six DPR16X4. The read descriptor's length is tested against 60 and 2,000 bytes by bits as it is captured, and only its low 11 bits are decremented for the word count. Both write checks compare the words of their write with one difference, ``wdata_level`` less the words claimed, which is negative when the level lags the claims.

Decisions beyond the specification
----------------------------------

- The refresh interval is 7.5 us, below the assumed 7.8 us, and the power-up sends eight refreshes.
- ``wdata_level`` counts the word at ``wdata``. The interface's rule (start a write only when ``wdata_level`` >= ``command_words``) is used literally. A level that counted only the words behind ``wdata`` would hold the last frame of a burst of traffic until more data came.
- A read reserves 512 words of ``rdata_space`` while it is accepted and not yet delivered, so two reads never count the same room. The interface states only the 512.
- A descriptor length outside 64 to 2,000 bytes is clamped to the word range 17 to 501 as stated above.
- The SDRAM clock phase moves from 270 to 187.5 degrees (``SDRAM_CLOCK_EIGHTHS`` 36 to 25), by the budget above.
- Reads pass queued writes, as above. The interface states only that a write starts once its data is in, and that still holds.

Ethernet core
-------------

``ethernet_core`` holds the two ``mac_receiver``, the two ``mac_transmitter``, ``mdio_master``, ``queue_unit`` and ``sdram_controller``, wired as the unit interfaces give them. Toward ``downpour_top`` it has the RGMII nibble ports of ``rgmii_pads`` (index ``k`` is PHY ``k``), the SDRAM pad ports of ``sdram_pads``, MDC and MDIO, the mapper's and demapper's Ethernet streams, the Ethernet register fields and status under the names ``circuit_core`` uses, and the counter streams of channels 3 to 6 as ``eth_count_*`` [0] to [3]. The counters of the two transmitters are merged into channel 5 by ``counter_merge``. ``mdio_in`` is the pin, which ``mdio_master`` synchronizes.

``queue_drop_event`` (the interrupt's queue drop bit) is raised for one ``core_clk`` cycle whenever the counter bank takes a count of a frame refused by class at a receive FIFO (counters 0x0380 + 32 ``k`` + 8 to 15) or at admission (+ 16 to 23), or of a queued frame lost by a ``mem_clk`` reset (0x03C0 + ``c``). The queue unit has no port of its own for it, so the core derives it from channels 3, 4 and 6.

Verification
------------

A bring-up bench in ``build/sdram/bench`` (not committed) runs the controller with the pad registers modelled as delays (4.0 ns out, 1.0 ns in) and an SDRAM model that checks every figure of the part table at the SDRAM pins, setup and hold of its inputs, the power-up sequence, bursts that would be interrupted, bus contention and the refresh interval and average. A queue-side driver checks every word read back, ``rdata_last``, the tags, completion order, the FIFO bounds and that no port is active during reset or power-up. These runs pass: 2,931 random commands with random lengths, banks and stalls, 1,500 writes then their reads, data trickling in behind its commands, the three efficiency streams above, and a ``mem_clk`` reset in the middle of a read with a command waiting from the first cycle after it. The bench passes for SDRAM clock phases of 3.0 to 9.0 ns and fails at 2.5 ns (read data missed) and at 9.5 ns (SDRAM hold), as the budget predicts for its zero-skew delays. Each of these faults, planted one at a time in a copy of the controller, made the bench fail: a write after a read without the turnaround (bus contention), ``READ_DELAY`` 4 (read data), the mode word with a burst of four, the read reserve left out (read FIFO overflow), eight phantom words of write data (pop from an empty FIFO), no masking of the last burst, an ACTIVATE into an open bank, a bank reopened one cycle after its last burst, a refresh every 10 us (average interval) and CKE held high in reset (no second power-up). tRCD of one cycle went unnoticed, because the structure gives three. This bench was not run again on the controller with its write queue.

The controller also passes the five SDRAM tests of ``tests/sdram`` (random frames, throttled frames, order, efficiency at 96.8 to 97.3%, and reset) at the shipped 187.5 degrees, behind the pad and board delays of the budget (``tests/models/sdram_board.sv``), as do the queue and queue review benches. The case ``phase_off`` runs the SDRAM clock 2.0 ns after ``mem_clk`` and must fail on read data.

Not run: the controller inside the whole design, grade 7, and any check of the routed report for a path from ``sdram_clk_shifted``.
