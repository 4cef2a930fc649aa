Modem link
==========

The link to the modem chip runs four 8b/10b lanes and a forwarded clock in each direction. Our transmitter (``mdm_link_tx``) takes the mapper's frame words in ``core_clk``, queues them in a block-RAM FIFO and sends them as columns on ``mdm_tx_word_clk``. Our receiver (``mdm_link_rx``) works on ``mdm_rx_word_clk``, which the PHY derives from the modem's forwarded clock, and hands frame words, a start pulse and the link state to the core. ``link_control`` carries control words between the handshake in ``core_clk`` and both link domains. The PHY wrappers (``mdm_tx_phy``, ``mdm_rx_phy``) sit with the clock tree in the top level and are not part of these units.

A column is 40 ns, so the link carries 25 M columns and 3,125 columns in every frame period. The link time and load of each profile are given in the specification's Budgets.

Columns and bit order
---------------------

Every column is one 32-bit word with lane 0 in bits 31:24. All four lanes of a K column carry the same code.

==========  ==========================  ==================================================
Column      Code on every lane          Use
==========  ==========================  ==================================================
Idle        K28.5                       gap filler and comma
Start       K27.7                       the next ``P``/4 columns are a frame
End         K29.7                       closes the frame
Control     K28.0, then two data        control word, bytes 0 to 3 in the first data column
Abort       K30.7                       sent by our transmitter in place of a missing frame word
==========  ==========================  ==================================================

The abort column is our addition. The receiver treats it like any other K column inside a frame, so the far end closes the frame with its error flag instead of taking a short frame whose length might match a smaller profile.

A code is held as abcdei fghj in bits 9:0 with bit a in bit 9, and bit a goes first on the line. The PHY ports carry a lane as four bits per word clock in ``lane_bits[4n+3:4n]``, with bit 4n first on the line (D0 of the ODDRX2F, Q0 of the IDDRX2F).

Transmit gearbox
~~~~~~~~~~~~~~~~

The transmitter takes two columns in every five word clocks. A free-running phase counter steps 0 to 4. Each lane's encoder runs in the slot cycles, phase 4 for the first symbol of a pair and phase 1 for the second, and the register after the gearbox sends one nibble per cycle:

=====  ====================================
Phase  Bits on the line, first to last
=====  ====================================
0      first[9:6]
1      first[5:2]
2      first[1:0], second[9:8]
3      second[7:4]
4      second[3:0]
=====  ====================================

Every lane keeps its own running disparity. After ``tx_rst`` each lane sends its reset comma, K28.5 coded at minus, and codes the next symbol at plus, the disparity the comma left.

Transmitter
-----------

In every slot the scheduler picks the next column in this order:

- inside a frame, the next frame word, and after the word with ``eof`` the end column;
- outside a frame, the start column when the FIFO head is a word with ``sof`` and at least ``START_LEVEL`` words (128) are queued;
- a word without ``sof`` at the head outside a frame is dropped and counted as a stray word;
- a control word, when its three columns still end within 255 columns of the last idle;
- otherwise an idle.

``START_LEVEL`` must not exceed the words of the shortest frame (195 at 50 Mb/s). Once a frame has started, the mapper writes three times faster than the link reads, so the FIFO does not run dry. If it does, the transmitter sends an abort column, counts an underrun and drops the rest of that frame up to its ``eof`` while it sends idles. A word with ``sof`` in the middle of a frame, which follows a core reset, is handled in the same way, except that the new frame is kept.

The frame FIFO holds 512 words of 34 bits (``sof``, ``eof``, data) in one DP16KD. At 500 Mb/s the mapper needs 1.7 us for the first 128 words, the start column follows within one slot plus a control word in progress (160 ns), and from then on the link reads one word every 40 ns. The mapper is held back when the FIFO is full and writes its last word when 1,952 - 513 words have left, about 59.5 us after its frame tick, which leaves about 65 us of the frame period. The start column therefore leaves about 1.8 us after the mapper's tick, with up to 200 ns of variation from the column slot, a control word in progress and the pointer crossing.

Receiver
--------

Lane alignment
~~~~~~~~~~~~~~

Each lane keeps its newest 13 bits and a count of the bits that arrived after the last symbol it took. While the lane hunts, it looks for K28.5 (either disparity) in the four 10-bit windows that end on the new bits, takes the first it finds as a symbol and aligns to it. The comma also sets the lane's running disparity. An aligned lane takes a symbol whenever ten bits are waiting and decodes it one cycle later.

A code error adds one to the lane's error count and every run of four good symbols takes one away. At the fourth count the lane drops the symbol, counts a realignment and hunts again. Disparity errors are counted but do not affect alignment.

Running disparity
~~~~~~~~~~~~~~~~~

The decoder takes the disparity after each sub-block from the sub-block itself when that sub-block is unbalanced or is one of 000111, 111000, 0011 and 1100, and otherwise keeps the disparity the sub-block met. For a legal code this is the encoder's own rule. After an error it also puts the lane back in step with the sender at the first sub-block that fixes the disparity.

One inverted bit changes the balance of its symbol by two. Either the symbol is flagged, or it decodes as a legal code whose disparity differs from the one sent, and the lane is then out of step. A lane out of step accepts every symbol whose two sub-blocks are neutral, and flags the first symbol with a sub-block that fixes the disparity, which brings it back in step. One inverted bit therefore gives:

- at least one flagged symbol, which is the symbol itself or a later one, at the latest the next K28.5, K27.7 or K29.7, whose 6b blocks are unbalanced;
- at most two flagged symbols, the symbol itself and the first later symbol that fixes the disparity.

The second error can come any number of symbols late, because runs of neutral codes such as D21.5 can fill a frame. The codec bench checks the bound on every symbol at both disparities with each of its ten bits inverted, followed by every symbol twice and two idles. Every case flags one or two symbols and leaves the decoder at the sender's disparity. The loop bench inverts one bit in a frame and then ten bits, one on every bit position, in runs of D0.0, D1.0 and D2.0 on one lane, and allows one or two errors for each bit.

We first took the disparity from the count of ones in the whole code. A code with five ones in two unbalanced sub-blocks, such as D0.0 (100111 0100), then left a lane out of step, and every such code was flagged until a code with four or six ones came. On the codec bench that rule flagged up to four symbols for one bit, and in the loop bench the ten inverted bits gave 251 errors where the current rule gives ten.

Deskew
~~~~~~

Each lane writes its symbols into a queue of eight in LUT RAM. A marker is a K27.7 or K28.0 that follows at least eight K28.5 on its lane, so two markers are at least nine columns apart. While the link is not deskewed, each lane drops symbols until a marker is at its head and then waits. When all four lanes wait on the same code, the link is deskewed and the lanes are read together from then on. If any lane waits for 12 cycles (four symbols and a margin) without all four waiting, the waiting lanes drop their markers and the hunt goes on. This settles on the same marker in every lane for any skew below the marker spacing, and the loop bench shows a skew of 44 bits passing and 52 bits failing.

Idle columns and K29.7 are not used as markers, because runs of idles give no unique position and K29.7 always follows data.

The link loses deskew, counts it and hunts again when any lane loses alignment, a lane's queue overflows, or a column has lanes that disagree on K or on the K code. Such a column is passed on as a broken column.

Both transmitters must send a start or control column after at least eight idles at least once after every loss of deskew. Ours does so at the first frame start that follows a quiet gap, which is every frame in practice, and the modem must do the same.

Column parser
~~~~~~~~~~~~~

A frame word is held for one column, so that the word before an end column leaves with ``eof``. Words go into the receive FIFO as 35 bits: ``sof``, ``eof``, ``error`` and the data.

=====================================================  ===================================================
Column                                                 Effect
=====================================================  ===================================================
start, outside a frame                                 frame opens, start pulse
data, in a frame                                       held word written, new word held, ``error`` set if any lane had a code or disparity error
end, in a frame                                        held word written with ``eof``
any other K column or a broken column, in a frame      held word written with ``eof`` and ``error``, one framing error counted, and the column is then taken as outside a frame without a second count
data beyond 1,952 words                                frame closed as above
control, outside a frame                               the next two data columns form a word for ``link_control``, a K column instead drops it and counts a framing error
data, end or any other K column, outside a frame       framing error counted
=====================================================  ===================================================

A frame with no data words writes nothing and counts a framing error.

The FIFO's block RAM output is registered once more in ``core_clk``, because its clock-to-output delay left the demapper's header logic too little of the cycle. The register refills in the cycle its word is taken, so words still leave one a cycle, one cycle later than from the FIFO itself.

When a word finds the FIFO full, it and the rest of its frame are dropped and counted. If the reader has already taken part of that frame, an ``eof`` word with ``error`` and zero data is written as soon as there is room, and later frames are dropped whole until it has been written.

Start pulse and clock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every start column toggles a register in ``mdm_rx_word_clk``, and ``toggle_sync`` turns it into a one-cycle ``frame_start`` in ``core_clk``. It comes about six word clocks and four core cycles after the start column ends, always before the frame's first word can be read.

Bit 3 of a free-running count in ``mdm_rx_word_clk`` toggles every 128 ns. The count has no reset and keeps running through ``rx_rst``, so a receiver reset is never taken for a stopped clock. ``clock_lost`` is set after 150 ``core_clk`` cycles (2 us) without a toggle, and cleared by the next toggle. It resets to 1, and a toggle counts only from the third core cycle after the core reset, once the two-flop synchronizer shows the count instead of its own reset value.

``link_down`` is registered in ``core_clk`` and is high while ``clock_lost`` is set or while ``modem_link_up`` is low. It resets to 1. A loss of deskew does not raise it. A broken column between frames then costs nothing, and a link that stays out of deskew loses its frames, which the frame tracker counts toward loss of frame.

Control words
-------------

``link_control`` builds each word as sequence number, type, five argument bytes and the CRC-8 of the first seven bytes. Sequence numbers start at 0 after the core reset and increase by one per message.

- One message is in flight at a time. ``ctl_tx_ready`` is low from its acceptance until an ``ACK`` with its sequence number arrives, which raises ``ctl_tx_acked`` for one cycle.
- A copy of the message enters the transmit crossing only when no earlier copy waits there, and the next copy falls due 600 ``core_clk`` cycles (8 us) after the transmitter has taken the waiting one. The crossing's output register is loaded ahead of demand, so its fill level falls before the transmitter takes the word, and the copy is followed instead by the crossing's count of words not yet taken (``wr_untaken``, its taken pointer Gray-coded back to ``core_clk``). At most one copy waits, even when the transmitter holds it behind a frame, and copies on the link leave at least 8 us apart. A copy still in the crossing when its ``ACK`` arrives is taken out unsent, by a level of ``pending`` synchronized into ``mdm_tx_word_clk``, so at most one copy of a message is dropped at its ``ACK``. ``ctl_tx_ready`` also waits until no copy waits.
- Every good word other than ``ACK`` is acknowledged. The ``ACK`` carries the acknowledged number in its sequence byte and in argument byte 0, and its other argument bytes are 0. An acknowledge waits in a slot of its own and goes ahead of the message. A newer acknowledge replaces one still waiting, since the far end repeats whatever stays unacknowledged.
- A received word goes to ``ctl_rx_*`` only when its sequence number differs from the last one delivered. This requires the far end to have one message in flight at a time.
- ``modem_link_up`` follows byte 0 of every delivered ``LINK`` message (1 up, anything else down) and resets to 1, so that a modem that never reports does not hold the link down.
- A word whose CRC fails, or that carried a code or disparity error, is counted and dropped.

The words cross to ``mdm_tx_word_clk`` and from ``mdm_rx_word_clk`` through four-word FIFOs in LUT RAM. The receive side never fills, because words arrive at most once in three columns and leave at one per core cycle.

Common blocks
-------------

``sync_bits`` is a chain of ``STAGES`` flops (default 3, for pins) over ``WIDTH`` bits with a synchronous reset to ``RESET_VALUE``. Internal crossings use two stages.

``toggle_sync`` flips a register in the source domain for each pulse and detects the change after a two-flop chain in the destination. Pulses must be at least three destination cycles apart. The chain has no reset, so a destination reset raises no event, and pulses during a destination reset are lost. A source reset while the register is 1 raises one false event.

``async_fifo`` keeps binary and Gray pointers of ``DEPTH_LOG2`` + 1 bits on each side and crosses the Gray pointers through two-flop chains. The storage is a DP16KD or LUT RAM by ``BLOCK_RAM``, read synchronously into ``rd_data`` ahead of demand, so ``rd_valid`` rises about one write cycle and five read cycles after a write. The decoded pointer of the other side is registered, which keeps the Gray decode off the ready and fetch paths and only delays the flags. ``wr_level`` and ``rd_level`` count the words stored as each side sees them, ``rd_level`` without the word in ``rd_data``.

A reset of either side starts a handshake. The side in reset raises a request, the other side mirrors it as an acknowledge, and the request falls once the acknowledge has been seen and the reset has ended. Each side refuses transfers and holds its pointers and its synchronizer outputs at zero while it requests, while it sees the other side's request, and while an acknowledge is up in either direction. Both pointer sets are therefore zero before either side is released. The side not in reset learns of the reset two to three of its cycles late and may complete transfers meanwhile, and those words are flushed with the rest.

``downpour_pkg`` holds the profile ladder (``profile_bytes``), ``NOM``, ``F_nom`` and ``V`` per mode, the link codes and message types, the CRC functions (``crc16_byte``, ``crc16_word``, ``crc8_byte``, ``crc8_control``) and the 8b/10b sub-block tables. ``enc8b10b`` and ``dec8b10b`` are combinational. The decoder flags a code error when the code is legal at neither disparity and a disparity error when it is legal only at the other one, and its output disparity follows the sub-blocks as in Running disparity.

Resets
------

=================  =============================================================================================
Reset              Effect on the link
=================  =============================================================================================
``tx_rst``         Scheduler outside a frame, lanes send zeros while it lasts. The frame FIFO and the control transmit FIFO are flushed and the mapper sees ``frame_ready`` low until the handshake ends. A frame on the line is cut, so the far receiver closes it with an error when its lanes lose alignment. A control word in the FIFO is lost and its message is repeated by the timer.
``rx_rst``         Lanes hunt, deskew hunts, the parser starts outside a frame and the receive counters clear. The receive FIFO and the control receive FIFO are flushed. The core may have read the start of a frame whose end never comes, so the reader must treat a ``sof`` inside a frame, or an ``eof`` with ``error`` and no ``sof``, as the end of a broken frame. ``link_down`` and ``clock_lost`` do not change, because the activity count runs on. Frames cut or lost meanwhile are filled by the demapper's fill rule.
``rst`` (core)     Sequence numbers restart, a message in flight is dropped, the duplicate filter forgets and ``modem_link_up`` returns to 1. Both frame FIFOs and both control FIFOs are flushed. ``clock_lost`` and ``link_down`` are set and clear about 150 ns after the reset ends when the link is up. Because the receive side keeps its view of an open frame, the first word the core reads after its reset can be a lone ``eof`` with ``error``.
=================  =============================================================================================

Ports
-----

``mdm_link_tx``

======================  ======  ===================  =========================================================
Port                    Dir     Domain               Meaning
======================  ======  ===================  =========================================================
``frame_valid/ready``   in/out  ``core_clk``         frame word handshake, ``frame_ready`` low in either reset
``frame_data[31:0]``    in      ``core_clk``         byte 0 of the word in bits 31:24
``frame_sof/eof``       in      ``core_clk``         first and last word of a frame
``frame_level``         out     ``core_clk``         words queued, for pacing
``ctl_valid/ready``     in/out  ``mdm_tx_word_clk``  control word from ``link_control``
``ctl_word[63:0]``      in      ``mdm_tx_word_clk``  byte 0 in bits 63:56
``tx_lane_bits[15:0]``  out     ``mdm_tx_word_clk``  to ``mdm_tx_phy``
``frames_sent``         out     ``mdm_tx_word_clk``  16-bit count
``underruns``           out     ``mdm_tx_word_clk``  16-bit count of aborted frames
``stray_words``         out     ``mdm_tx_word_clk``  16-bit count of words dropped outside frames
``count_valid/ready``   out/in  ``core_clk``         counter report handshake
``count_index[8:0]``    out     ``core_clk``         counter number, 0x112 (underruns)
``count_amount[15:0]``  out     ``core_clk``         increment
======================  ======  ===================  =========================================================

``mdm_link_rx``

=======================  ======  ===================  ===============================================
Port                     Dir     Domain               Meaning
=======================  ======  ===================  ===============================================
``rx_lane_bits[15:0]``   in      ``mdm_rx_word_clk``  from ``mdm_rx_phy``
``ctl_valid``            out     ``mdm_rx_word_clk``  one cycle, a control word was received
``ctl_word[63:0]``       out     ``mdm_rx_word_clk``  byte 0 in bits 63:56
``ctl_error``            out     ``mdm_rx_word_clk``  a symbol of the word was in error
``code_errors``          out     ``mdm_rx_word_clk``  16-bit count of symbols with a code error
``disparity_errors``     out     ``mdm_rx_word_clk``  16-bit count of symbols with a disparity error
``realigns``             out     ``mdm_rx_word_clk``  16-bit count of lanes that lost alignment
``deskew_losses``        out     ``mdm_rx_word_clk``  16-bit count of deskew losses
``framing_errors``       out     ``mdm_rx_word_clk``  16-bit count of columns out of place
``dropped_words``        out     ``mdm_rx_word_clk``  16-bit count of frame words lost at a full FIFO
``count_valid/ready``    out/in  ``core_clk``         counter report handshake
``count_index[8:0]``     out     ``core_clk``         0x106, 0x107, 0x10B, 0x10E or 0x10F
``count_amount[15:0]``   out     ``core_clk``         increment
``frame_valid/ready``    out/in  ``core_clk``         frame word handshake
``frame_data[31:0]``     out     ``core_clk``         byte 0 in bits 31:24
``frame_sof/eof/error``  out     ``core_clk``         first word, last word, word or frame in error
``frame_start``          out     ``core_clk``         one cycle per start column
``modem_link_up``        in      ``core_clk``         from ``link_control``
``clock_lost``           out     ``core_clk``         no forwarded clock for 2 us
``link_down``            out     ``core_clk``         to the tracker and the handshake
=======================  ======  ===================  ===============================================

``link_control``

======================  ======  ===================  ======================================================
Port                    Dir     Domain               Meaning
======================  ======  ===================  ======================================================
``ctl_tx_valid/ready``  in/out  ``core_clk``         message from the handshake
``ctl_tx_type[7:0]``    in      ``core_clk``         message type
``ctl_tx_arg[39:0]``    in      ``core_clk``         argument byte 0 in bits 39:32
``ctl_tx_acked``        out     ``core_clk``         one cycle, the message in flight was acknowledged
``ctl_rx_valid``        out     ``core_clk``         one cycle, first copy of a received message
``ctl_rx_type/arg``     out     ``core_clk``         its type and arguments
``modem_link_up``       out     ``core_clk``         last ``LINK`` report
``crc_errors``          out     ``core_clk``         16-bit count of words dropped for CRC or symbol errors
``repeats``             out     ``core_clk``         16-bit count of repeated messages
``tx_word_*``           out/in  ``mdm_tx_word_clk``  to ``mdm_link_tx``
``rx_word_*``           in      ``mdm_rx_word_clk``  from ``mdm_link_rx``
======================  ======  ===================  ======================================================

Every count wraps at 16 bits and clears with its own domain's reset. The host's counter bank does not read them. It takes the same events from the count streams as increments in ``core_clk`` (see Counter reports).

Counter reports
---------------

Each unit sums its events per counter in its own link domain and sends the sums in turn, one per
word clock, as a report of a counter number and an amount through a four-word crossing FIFO in
LUT RAM. A sum is cleared by the cycle that writes its report, apart from that cycle's own
events, and saturates at 65,535 while the host holds the reports off. The receiver's five sums
(code errors, disparity errors, realignments, deskew losses, framing errors) are offered in a
fixed turn, each every fifth cycle, so one sum holds at most 20 events while the reports flow. A
reset of the link domain clears the sums with the 16-bit counts, and a ``core_clk`` reset flushes
the FIFO.

Limits
------

- The duplicate filter keeps only the last sequence number. A modem that restarts and happens to resend the number last delivered has its first message dropped until the number moves on.
- A message toward a modem that never acknowledges stays in flight and blocks the next one.
- The transmitter's start column varies by up to about 200 ns against the mapper's tick.
- ``mdm_link_rx`` detects the lost clock on its own, and the clock tree's monitor does the same for the divider restart.
