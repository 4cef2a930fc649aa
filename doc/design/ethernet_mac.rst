Ethernet MACs and MDIO
======================

Each port has a ``mac_receiver`` in its PHY's receive clock and a ``mac_transmitter`` fed from ``core_clk`` and sending in ``eth_tx_clk``. Both ports share one ``mdio_master`` in ``core_clk``. The receiver checks and classifies every frame on the fly and writes it into an 8 KB frame FIFO toward the core, and the transmitter stores a whole frame from the delineator before it sends it. The two FIFOs are instances of ``frame_fifo``, whose reader sees only frames that the writer has committed, so a partial or refused frame never reaches the other side.

===================  ======================================================================================================================================
Unit                 Contents
===================  ======================================================================================================================================
``mac_receiver``     input registers, framing, FCS, length and RX_ER checks, classification, class drop, receive FIFO writer and reader, counter reports
``mac_transmitter``  write rule, transmit FIFO, preamble, data, pad, FCS and gap generation, counter reports
``frame_fifo``       dual-clock frame FIFO with commit, rewind, a reserved head word, Gray frame counters and a reset handshake that lets the reader finish
``mdio_master``      clause 22 read and write frames, MDC divider, MDIO synchronizer
``eth_pkg``          CRC-32 byte step and counter numbering
``rgmii_pads``       DDR cells of one PHY (in ``rtl/top``)
===================  ======================================================================================================================================

The receive FIFO holds 2,048 words of 32 bits in four DP16KD and the transmit FIFO 2,048 words of 35 bits in four, so both ports take 16 block RAMs, four more than the customer's estimate. The transmit FIFO must hold a radio frame's Ethernet bytes (specification, Ethernet path). Each unit keeps a report FIFO of 16 entries in distributed RAM that carries its counter events into ``core_clk``.

Receiver
--------

The receiver registers ``rx_data`` and ``rx_control`` once and takes RX_DV from ``rx_control[0]`` and RX_ER as ``rx_control[0]`` xor ``rx_control[1]``. It hunts for a frame in four states:

- Idle. A byte with RX_DV, without RX_ER and equal to 0x55 starts a preamble. Any other byte with RX_DV discards the carrier.
- Preamble. Further 0x55 bytes are taken. 0xD5 is the SFD and starts the frame with the next byte. Any other byte, or RX_ER, discards the carrier.
- Frame. Every byte with RX_DV belongs to the frame, whether RX_ER is set or not. The first cycle without RX_DV ends the frame.
- Discard. The receiver waits for RX_DV to fall.

At least one 0x55 byte must precede the SFD. Cycles with RX_DV low are never data, so carrier extension, false carrier and any other error code between frames are ignored and not counted. A carrier that is discarded before its SFD is not counted either.

A frame is the bytes from the one after the SFD to the last byte with RX_DV. Its length ``L`` counts them, FCS included, and the FCS is kept in the frame. The FCS checks when the CRC-32 register, started at 0xFFFFFFFF and run over all ``L`` bytes least significant bit first, ends at 0xDEBB20E3.

Classification
~~~~~~~~~~~~~~

Bytes are numbered from 0 at the destination address. The class is taken from bytes 12 to 15:

===============  ====================================================================================================
Bytes 12 and 13  Class
===============  ====================================================================================================
0x8100           ``pcp_map`` field of PCP = byte 14 [7:5]
0x0800           ``dscp_map`` field of DSCP = byte 15 [7:2]
0x86DD           ``dscp_map`` field of DSCP = byte 14 [3:0] and byte 15 [7:6] (the top six bits of the traffic class)
anything else    ``default_class``
===============  ====================================================================================================

A tagged frame takes its PCP class whatever it carries, and no other TPID is recognized. The IP version nibble is not checked. The maps are used from the receiver's own copy (see Crossings), which follows a register write within about 140 ns, so a frame takes the old or the new map and never a mix.

Class drop
~~~~~~~~~~

The receive FIFO is store and forward, so when the next frame's class is known the frame before it is normally still in the FIFO, draining toward the core. The class drop therefore keeps one whole frame of room above every threshold, and it acts only once the FIFO holds more than the reader can have taken away.

The test uses the free space ``F`` in words behind the last committed frame, which is where this frame's descriptor goes. A frame of class 7 is kept when ``F`` >= 501, room for a 2,000-byte frame and its descriptor. A frame of class ``c`` below 7 is kept when

    ``F`` >= 1,002 + 48 (6 - ``c``)

which is room for its own frame of up to 501 words, for a class 7 frame of 501 words behind it, and 48 words (192 bytes) more for each class below 6. A frame that fails its test is dropped whole at its end and counted by class.

=====  ==========  ==========  ==================  ====================
Class  Words free  Bytes free  Refused above (w)   Left after it (w)
=====  ==========  ==========  ==================  ====================
0      1,290       5,160       758                 789
1      1,242       4,968       806                 741
2      1,194       4,776       854                 693
3      1,146       4,584       902                 645
4      1,098       4,392       950                 597
5      1,050       4,200       998                 549
6      1,002       4,008       1,046               501
7      501         2,004       1,547               0
=====  ==========  ==========  ==================  ====================

"Refused above" is the number of words in the 2,048-word FIFO above which the class is refused, and "left after it" is the worst-case free space once a kept frame of the class has been written, which is a 2,000-byte frame taken at its threshold.

The worst cases are these:

- Reader keeping up. The reader takes up to one word a cycle (75 million words a second) and a port delivers at most 31.25 million (a word every four bytes at 125 MHz), so with the reader ready in every cycle the FIFO never holds more than the previous frame at a class decision, 501 words at most. Class 0 is refused only above 758 words, so no frame of any class is refused at line rate, whatever the lengths from 64 to 2,000 bytes. The 257 words in hand cover 8.2 us of line rate, which is more than the 6.7 us in which the queue unit copies a 2,000-byte frame of the other port.
- Reader stopped. The thresholds rise with the class, so whenever a class is refused every lower class is refused too, and the FIFO fills from the lowest class up. A kept frame of class 6 or lower leaves at least 501 words free, so a 2,000-byte class 7 frame always finds room behind any number of lower-class frames. Class 7 frames can fill the FIFO to the last word.

The class is looked up with byte 15 and known one cycle later, and the decision is made in the next cycle, which is the cycle of byte 17 (the 18th byte). The free space it uses is two ``rx_clk`` cycles old, and the read pointer behind it a further three, so it can only understate the real one. A refused frame writes nothing more and is dropped whole at its end. A frame shorter than 16 bytes never reaches the decision and is a runt anyway.

Frame outcome and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame that passed its SFD is counted exactly once, by the first rule that applies:

=====  ========================================================================================  =====================================
Order  Condition                                                                                 Counter (0x0380 + 32 ``k`` + n)
=====  ========================================================================================  =====================================
1      RX_ER in any byte of the frame, or an ``rx_clk`` reset inside it                          + 5, amount 1
2      more than 2,000 bytes                                                                     + 4, amount 1
3      fewer than 64 bytes                                                                       + 3, amount 1
4      FCS does not check                                                                        + 2, amount 1
5      refused by the class drop, or the FIFO's reset handshake ran while the frame was written  + 8 + ``c``, amount 1
6      otherwise the frame is committed                                                          + 0, amount 1, then + 1, amount ``L``
=====  ========================================================================================  =====================================

An oversize frame is cut off from the FIFO at its 2,000th byte, still received to its end and then dropped whole. A frame with RX_ER is received to the end of RX_DV and dropped.

The receiver writes one report per frame into its report FIFO four ``rx_clk`` cycles after RX_DV falls at its input, and the core side turns it into one increment, or two for a good frame, on ``count_valid`` / ``count_ready`` (channel 3 or 4). ``count_index`` is the counter number, 0x180 + 32 ``k`` + n. A report that meets a full report FIFO is lost. That takes a counter bank that holds ``count_ready`` low for 16 frames, about 11 us at line rate with minimum frames.

Receive FIFO
~~~~~~~~~~~~

The receiver reserves the word at the committed pointer for the descriptor, writes the data words after it, and at the end either writes the descriptor and commits the frame, or rewinds. The commit comes one cycle after the last data word and never with it, so the receiver's FIFO is built with ``COMMIT_APPENDS`` = 0, which keeps the full test off the commit path. The transmitter commits with its last word and keeps the default. The words follow the unit interface: the descriptor ([15:0] ``L``, [18:16] class, [19] port, [31:20] 0), then ceil(``L``/4) data words with the first byte in [31:24] and unused bytes of the last word 0.

On the core side the reader fetches the descriptor of the next committed frame while ``frame_valid`` is low, works out the word count and only then offers the descriptor. Every word of the frame is in the RAM by then, so ``frame_valid`` stays high from the descriptor to the last word. After the last word is taken, ``frame_valid`` is low for at least two cycles before the next descriptor. A frame of 64 bytes therefore passes in 19 cycles, 3.9 million frames a second at 75 MHz against 1.49 million at line rate.

=============================================  ===================
Latency                                        Cycles
=============================================  ===================
RX_DV falls at the receiver's input to commit  3 ``rx_clk``
commit to descriptor on ``frame_data``         6 to 7 ``core_clk``
=============================================  ===================

Our bring-up bench measured 118 to 131 ns from the edge that takes the last FCS byte to ``frame_valid``, with 125 and 75 MHz clocks.

Transmitter
-----------

The delineator writes a frame without its FCS, one word per ``wr_valid``. At ``wr_first`` the transmitter takes the frame only if its FIFO has at least 500 words (2,000 bytes) free behind the last committed frame, the FIFO's reset handshake is not running, and no earlier frame is still open. Otherwise the frame is dropped whole and counted once at 0x0380 + 32 ``k`` + 25. A frame that is still open when the next ``wr_first`` arrives is discarded with the new one, and only the new one is counted.

Each word is stored with its frame's end flag and ``wr_last_bytes``. At ``wr_last`` a frame with ``wr_good`` = 1 is committed and one with ``wr_good`` = 0 is rewound without a count, since the delineator counts it. A taken frame of 500 words or more (over 1,996 bytes, so over 2,000 with its FCS), or one that met the reset handshake, is dropped at ``wr_last`` and counted at + 25.

The transmit side starts a frame only once it is committed, so the whole frame is in the FIFO. It sends, with TX_EN high and TX_ER low throughout:

- seven bytes of 0x55 and the SFD 0xD5;
- the frame bytes in order, the first from [31:24] of the first word;
- zero bytes up to 60 bytes, if the frame is shorter;
- the FCS over the frame and pad, as four bytes of the complemented CRC register, least significant byte first.

Then TX_EN stays low for at least 12 cycles, exactly 12 when the next frame is waiting. A frame shorter than 60 bytes cannot come from the delineator, and if it does it is padded as above, so the wire never carries a runt.

Once the last FCS byte is out, the transmitter reports the frame, and the core side gives + 6 with amount 1 and + 7 with the octets sent (frame, pad and FCS, 64 to 2,000). Drops at + 25 are gathered in a 16-bit pending amount and sent as one increment when the stream is free, so no drop waits behind another.

===============================================================================================  =====================
Latency                                                                                          Cycles
===============================================================================================  =====================
commit (the ``core_clk`` edge that takes ``wr_last``) to the first preamble byte on ``tx_data``  4 to 6 ``eth_tx_clk``
===============================================================================================  =====================

The bench measured 40 to 48 ns from the commit edge to the first preamble byte.

MDIO master
-----------

A command is taken in any cycle with ``command_valid`` high and ``busy`` low, so ``command_valid`` must be a single-cycle pulse. ``busy`` rises in the next cycle and falls after the 64th bit. The frame is clause 22: 32 ones, start 01, opcode 10 for a read or 01 for a write, the PHY address, the register address, the turnaround and 16 data bits, most significant bit first. A write drives turnaround 10 and the data. A read releases MDIO (``mdio_enable`` low) from the first turnaround bit to the end and keeps the 16 bits it samples in ``read_data`` when ``busy`` falls. ``read_data`` keeps the last read across writes.

MDC is ``core_clk`` / 32 (the ``HALF_PERIOD`` parameter, 16), which is 2.34 MHz at 75 MHz. MDC is low for 17 cycles and high for 15. MDIO changes one cycle after MDC falls, so it is stable for 16 cycles (213 ns) before and after each rising edge. ``mdio_in`` is the pin itself and passes a three-flop synchronizer. A read bit is taken from the pin three cycles (40 ns) before MDC rises, 387 ns after the previous rising edge, which leaves 87 ns, less one cycle of synchronizer uncertainty, against the PHY's assumed output delay of up to 300 ns. A transaction keeps ``busy`` high for 2,048 cycles, 27.3 us.

Crossings
---------

Every crossing other than the two ``async_fifo`` report queues and the MDIO synchronizer is new, and each is listed with its bound. nextpnr reports the worst register path of each pair of domains out of context, and the longest of them is 1.18 ns, against bounds of one destination period or more.

============================  ===================  =============================================================================  ===========================================================================================================================================================================
Crossing                      Direction            Method                                                                         Bound
============================  ===================  =============================================================================  ===========================================================================================================================================================================
class maps and default class  core to rx           219-bit snapshot, request toggle, acknowledge toggle back, two flops each way  the snapshot is stable from one ``core_clk`` cycle before the request toggles until the acknowledge returns, so its paths must be shorter than one ``rx_clk`` period (8 ns)
receive frame FIFO            rx to core           Gray count of committed frames, two flops                                      one Gray bit changes per ``rx_clk`` cycle
receive frame FIFO            core to rx           Gray read pointer and count of finished frames, two flops                      as above
transmit frame FIFO           core to tx and back  as the receive FIFO                                                            as above
frame FIFO RAM                writer to reader     a word is written one writer cycle after its commit                            the reader cannot fetch it sooner than three of its own cycles after the Gray count changes
frame FIFO reset handshake    both ways            request and acknowledge, two flops each                                        as ``async_fifo``
report queues                 rx or tx to core     ``async_fifo``, distributed RAM                                                as ``async_fifo``
``mdio_in``                   pin to core          ``sync_bits``, three flops                                                     see MDIO master
============================  ===================  =============================================================================  ===========================================================================================================================================================================

A map transfer round is about 3 ``rx_clk`` and 3 ``core_clk`` cycles, and a register write is in the receiver's copy within two rounds. Neither map toggle is reset, so a reset of either side cannot change the snapshot under a request in flight. Both toggles start at 0 from configuration.

Resets
------

``frame_fifo`` follows ``async_fifo``: a side in reset requests, the other side acknowledges, both clear their pointers and counters only once the acknowledge exists, and neither side takes a transfer until the handshake has ended. Two things differ. A side that requests freezes its Gray counters instead of clearing them. When the writer resets, the reader delivers every committed frame, the one it has started included, before it acknowledges, so a writer reset loses no committed frame and never cuts one on the reader's side. While the handshake runs the writer refuses frames, and a frame that was touched while it ran is refused at its end even if the handshake ended inside it.

==============  ===========================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Reset alone     Effect
==============  ===========================================================================================================================================================================================================================================================================================================================================================================================================================================================================
``rx_clk``      The frame in progress (past its SFD) is lost and counted once at + 5, reported when the reset ends. The receiver then waits for RX_DV low. The core side delivers every frame already committed and then clears. Frames that arrive before that are refused and counted by class. With the core side idle the handshake ends about 3 ``rx_clk`` and 4 ``core_clk`` cycles after the reset, so a frame whose preamble starts in the first cycle after the reset is received.
``core_clk``    Both FIFOs' core sides restart. The receive FIFO's content is lost, and the frame being received is refused. The transmit side sends every committed frame and then clears, and the frame being written from the core is lost. Counts of these events are lost with the counter bank's own reset. ``frame_valid`` is low in reset, and ``count_valid`` from the second cycle of the reset on, since it is a register cleared at the first edge in reset.
``eth_tx_clk``  Transmission stops at the first edge in reset, so the frame on the wire is cut. Every committed frame that was not sent to its last FCS byte, the cut one included, is counted at + 25 in one increment, which may include other drops, and the FIFO clears. Frames offered while the handshake runs are dropped and counted at + 25. It ends about 3 ``eth_tx_clk`` and 3 ``core_clk`` cycles after the reset, and a frame committed after that is sent.
==============  ===========================================================================================================================================================================================================================================================================================================================================================================================================================================================================

The MDIO master is idle after a ``core_clk`` reset, with MDC low and MDIO released, and a transaction in progress is abandoned.

RGMII timing
------------

Both PHYs add the RGMII clock delay in both directions (the delay mode of the PHY), so we capture and launch edge-aligned at the FPGA. RXC enters on a PCLK pin and reaches the IDDRX1F cells through the primary clock network. Each data and control input passes a DELAYG of 39 taps, set outright, in front of its IDDRX1F. ``Q0`` is the sample of the rising edge and ``Q1`` that of the following falling edge, which gives ``rx_data[3:0]`` and ``rx_data[7:4]`` of one byte. On transmit, TXC comes from an ODDRX1F with 1 on the rising and 0 on the falling edge of ``eth_tx_clk``, beside the data's ODDRX1F cells on the same clock. The note I/O timing budget gives the receive and transmit budgets from the routed design, with the PHY and board figures assumed.

Implementation
--------------

``flow/ooc_eth.sh`` lints each unit (``verilator --lint-only -Wall``), synthesizes it (``synth_ecp5 -nowidelut``) and places it out of context on grade 8, with 167 MHz on ``rx_clk`` and ``tx_clk`` and 100 MHz on ``core_clk``. It fails on a lint warning, a missing figure or a missed clock. The run record Ethernet MACs out of context, grade 8 gives the figures of seeds 1 to 3. On seed 1:

===================  ====  =======  ===  ======  ====================
Unit                 LUT4  DPR16X4  FF   DP16KD  Fmax (MHz)
===================  ====  =======  ===  ======  ====================
``mac_receiver``     747   4        998  4       rx 191.3, core 131.1
``mac_transmitter``  462   3        528  2       tx 178.6, core 114.6
``mdio_master``      50    0        115  0       core 283.6
===================  ====  =======  ===  ======  ====================

Both ports and the MDIO master take 2,468 LUT4, 14 DPR16X4 and 12 DP16KD, against the plan's 4,000 LUTs and 12 block RAMs.

Decisions taken here
~~~~~~~~~~~~~~~~~~~~

- A frame cut by an ``rx_clk`` reset is counted with the RX_ER frames (+ 5), because the register map has no counter of its own for it.
- Each frame is counted once, by the order of the outcome table. The map lists the counters but not what happens when two conditions meet.
- The class drop replaces the specification's 2,000 + 768 (7 - ``c``) bytes, which refused class 0 behind any waiting frame of more than about 850 bytes with the reader always ready, and let a class 6 frame take all but 192 words of the room kept for class 7. The descriptor word is counted with each frame.
- A writer reset lets the reader finish the committed frames before the FIFO clears. ``async_fifo`` would clear them, which would cut a frame that the queue unit has started.
- A transmit frame shorter than 60 bytes is padded to 60.
- A frame that meets an open one at ``wr_first`` is dropped with it.

Known limits
------------

- After an ``rx_clk`` reset the receive FIFO stays in its handshake until the queue unit has taken every committed frame. A queue unit that stops reading meanwhile keeps the port refusing frames.
- A report in a report FIFO when either of its domains resets is lost, and so is a report that meets a full report FIFO. A frame sent just before an ``eth_tx_clk`` reset whose report is still in flight is therefore counted neither as sent nor as lost.
- The receiver's ``rx_clk`` margin is 7.7% over the 167 MHz target on its worst seed (179.8 MHz), and the transmitter's ``tx_clk`` margin 4.1% (173.8 MHz). Placement alone moves both by up to 20 MHz between seeds. The units have not been timed inside the full design or on grade 7.
- The class 0 margin of 257 words above a waiting frame has not been checked with the queue unit itself serving both ports at line rate, where a port waits for the other port's frame.
- The RGMII budget rests on assumed PHY, board and clock network figures, and the benches model no clock insertion, so they cannot show whether the 39 taps suit the hardware.
- The MDIO figures hold at 75 MHz. The out-of-context runs at 100 MHz would give 3.1 MHz on MDC.
