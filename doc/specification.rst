Downpour TDM specification
==========================

Downpour is one image for an LFE5U-85F in CABGA381 that sits between our modem chip and the customer's lines at each end of a radio hop. It carries 16 E1/DS1 circuits and two gigabit Ethernet ports over one radio channel whose payload steps among eight profiles, from 500 down to 50 Mb/s. Both ends run the same image. Each radio frame gives every circuit a fixed container, so circuit capacity never depends on the profile, and the Ethernet ports share the rest of the frame.

This note fixes every number and rule that verification needs. Where it departs from the agreed plan, the departure and its reason are stated in place. Figures of external parts that we do not control are marked as assumptions and collected in the last section.

Each unit has its own note for the exact behavior of its implementation, such as pipeline timing, counters and reset behavior: Pins, clocks and resets; Modem link; Circuit path; Circuit path and modem link: counters, output register and far restart; Recovery channel RTL; Host unit; Host counter bank; Line framers; Ethernet MACs and MDIO; Queue unit; SDRAM controller and interface. The note Recovery channel changes gives the reasons and figures of the tracker's keep bound and the mode hold. The note Frame tracker loop delay gives why the tracker takes its residual against the current timeline, with the fault of the earlier rule and the figures of both. Two notes give protocols as model-checked: Profile handshake and Queue pointer pipeline. The note Recovery model and fade scenario gives the model's readings of this one and the measurements of the fade. The register map is in the note Downpour TDM interface.

Clocks and time base
--------------------

``core_clk`` runs at 75 MHz and carries the framers, mapper, demapper, tracker, recovery loops, queues and host bus. A radio frame lasts 125 us, which is 9,375 ``core_clk`` cycles of the local reference.

The tracker owns a 32-bit cycle counter ``tick``. It is cleared by the ``core_clk`` reset and increments every cycle, so it wraps after 57.3 s. Every time in the core domain is a ``tick`` value, and every comparison of two ticks is made on their 32-bit difference taken as a signed number.

Profile ladder
--------------

A profile sets the payload bytes per frame ``P``. ``P`` is the largest multiple of four that is at least 200 ppm below the radio's capacity in one frame, because every frame starts word-aligned on the four link lanes and the modem's clock and ours are independent (two 50 ppm references, doubled for margin). The capacity is the payload rate times 125 us.

=======  ===========  ============  ======  ============  =================
Profile  Rate (Mb/s)  Capacity (B)  ``P``   Margin (ppm)  Ethernet bytes
=======  ===========  ============  ======  ============  =================
0        500          7,812.5       7,808   576           7,216
1        400          6,250         6,248   320           5,656
2        300          4,687.5       4,684   747           4,092
3        250          3,906.25      3,904   576           3,312
4        200          3,125         3,124   320           2,532
5        150          2,343.75      2,340   1,600         1,748
6        100          1,562.5       1,560   1,600         968
7        50           781.25        780     1,600         188
=======  ===========  ============  ======  ============  =================

The header and the 16 containers take 592 bytes (37.9 Mb/s) in every profile. The Ethernet column is ``P`` - 592. The profile table holds ``P`` per profile as a host register, and the reset values are the table above.

Radio frame
-----------

A radio frame is ``P`` bytes, numbered from 0. Bytes 0 to 15 are the header in every profile. Bytes 16 to ``P``-1 are laid out by the profile's run list. Multi-byte fields are sent most significant byte first, and bits within a byte most significant bit first.

Header
~~~~~~

========  ==========  ===========================================================
Byte      Bits        Field
========  ==========  ===========================================================
0 to 3    31:0        ``FC``, frame counter, increments by one every frame
4         7:4         ``CUR``, profile of this frame
4         3:0         ``NXT``, profile after the announced switch (equals ``CUR`` when none)
5 to 6    15:0        ``SW``, low 16 bits of the absolute frame number of the switch
7         7           ``ANN``, a switch to ``NXT`` at ``SW`` is announced
7         6:3         ``LIDX``, index of the run list whose CRC is in bytes 8 and 9
7         2           ``RDI``, the sender has lost frame alignment on its receive side
7         1           ``LINK``, the sender's modem reports its receive radio link up
7         0           reserved, sent as 0
8 to 9    15:0        ``LCRC``, CRC-16 of run list ``LIDX``
10 to 13  31:22       ``UNU``, unusable mask, bit ``p`` set while list ``p`` is unusable at the sender
10 to 13  21:12       ``UACK``, echo of the far end's unusable mask, bit ``p`` set once the sender refuses steps into ``p``
10 to 13  11:2        ``MISM``, bit ``p`` set while the sender's list ``p`` differs from the far end's last reported CRC
10 to 13  1:0         reserved, sent as 0
14 to 15  15:0        ``HCRC``, CRC-16 over bytes 0 to 13
========  ==========  ===========================================================

Both CRC-16 fields use the CCITT polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF, no reflection and no final inversion. ``SW`` names the unique absolute frame number ``N`` with ``N`` mod 2^16 = ``SW`` and 0 < ``N`` - ``FC`` < 2^15. ``LIDX`` steps through the lists in rotation, ``LIDX`` = ``FC`` mod (number of profiles). The masks are ten bits wide so that the ten-profile table needs no new format. Bits of profiles that do not exist are sent as 0.

A header is good when its ``HCRC`` checks. A frame whose header is not good still carries its payload: the demapper takes its profile from the last announced switch, cross-checked against the frame length, and its frame number as the previous frame number plus one.

Circuit containers
~~~~~~~~~~~~~~~~~~

Every frame carries one container of 36 bytes for each circuit: three copies of a control byte, then 33 payload bytes (264 bits). The container holds the bits that the circuit's line port took during one frame window, starting at the most significant bit of payload byte 0. Unused payload bits are sent as 1.

========  ======================================================================
Bits      Control byte field
========  ======================================================================
7:6       ``CNT``, bit count code: 0 for ``NOM``-1, 1 for ``NOM``, 2 for ``NOM``\ +1, 3 for loss of signal (``NOM`` bits of all ones)
5:0       ``RUN``, running bit count of the circuit modulo 64, taken after this container's bits
========  ======================================================================

``NOM`` is 256 bits for E1 and 193 for DS1, which is the line rate times 125 us exactly. Because the frame window and the line clock are independent, a container holds ``NOM``-1, ``NOM`` or ``NOM``\ +1 bits. The receiver takes each bit of the control byte as the majority of its three copies.

The running count lets the far end replace lost frames with exactly the right number of bits, so a lost radio frame becomes a burst of errored bits and never a slip. This replaces the plan's count in triple copy, which could not tell how many bits a lost container held. The receiver keeps ``RUN`` of the last container it wrote for each circuit. When the next container arrives after ``L`` missing frames (1 <= ``L`` <= 31), the missing bit count ``M`` is the one value in [``L``\ (``NOM``-1), ``L``\ (``NOM``\ +1)] with ``M`` = ``RUN``\ (new) - ``n``\ (new) - ``RUN``\ (last) modulo 64, where ``n``\ (new) is the new container's count. The range holds 2 ``L`` + 1 <= 63 values, so the value is unique. The demapper writes ``M`` fill bits of 1 before the new container's bits. After more than 31 missing frames, or when no ``RUN`` is held yet, no fill is written and the recovery loop re-centers the buffer. A container that arrives in sequence but whose ``RUN`` disagrees with the held count plus its own count is written as received and counted as a container error.

Run lists
~~~~~~~~~

Each profile has a run list of up to 512 entries of 18 bits. An entry is an owner and a length in bytes.

=====  ===========================================================================
Bits   Field
=====  ===========================================================================
17:13  owner: 0 to 15 for circuit containers, 16 for the Ethernet byte stream, 31 for end of list
12:0   length in bytes, 1 to 7,792
=====  ===========================================================================

Runs cover bytes 16 to ``P``-1 in order, and the first entry with owner 31 ends the list. The end entry's length field is 0. The runs of one circuit concatenate, in list order, into its 36-byte container. The runs of the Ethernet owner concatenate into the Ethernet byte stream of the frame. A list is valid only when its lengths add up to ``P``-16, every circuit owns exactly 36 bytes, it has at most 512 entries including the end entry, and no entry has another owner code. The host writes a list entry by entry and then asks for it to be checked. An invalid list is refused, stays unusable and raises the table interrupt. The header is never in a list, so a list cannot move it.

The CRC-16 of a list (``LCRC``) is taken over its entries up to and including the end entry, each entry sent as three bytes with the 18 bits right-aligned.

The default list of every profile, loaded at reset, places the 16 containers in order in bytes 16 to 591 and gives the Ethernet owner one run over the rest.

Ethernet encapsulation
~~~~~~~~~~~~~~~~~~~~~~

The Ethernet bytes of consecutive frames form one continuous stream, framed in the style of GFP-F. Each Ethernet frame (destination address to FCS) is sent behind a four-byte core header: a 16-bit payload length indicator ``PLI`` and a 16-bit ``cHEC``. ``PLI`` bit 15 names the port (0 or 1), bits 14:0 give the frame length in bytes (64 to 2,000). ``cHEC`` is the CRC-16 above over the two ``PLI`` bytes with initial value 0. The core header is XORed with 0xB6AB31E0 on the line. An idle is a core header with ``PLI`` = 0 and ``cHEC`` = 0, so 0xB6AB31E0 on the line. Payload bytes are scrambled with the self-synchronous x^43 + 1 scrambler. The receiver hunts for a core header whose ``cHEC`` checks, confirms delineation on the next one, and drops to hunt after one core header that fails. Payload headers, extension headers and single-error correction of GFP are not used.

Modem link
----------

Each direction has four data lanes and a forwarded clock, LVDS at 2.5 V. A lane runs at 250 Mb/s, 8b/10b coded, so the four lanes carry 100 Mbyte/s (800 Mb/s). Byte ``i`` of the stream goes to lane ``i`` mod 4, so every column of four symbols is one 32-bit word with lane 0 in the most significant byte. Every lane keeps its own running disparity. The receiver takes the running disparity after each 6b and 4b sub-block from the sub-block when it is unbalanced or is 000111, 111000, 0011 or 1100, and keeps it otherwise. One inverted bit on a lane then gives one or two symbols with a code or disparity error on that lane, the second no later than the next symbol with a sub-block that sets the disparity.

=================  ============================  ============================================
Column             Symbols (all four lanes)      Meaning
=================  ============================  ============================================
Idle               K28.5                         fill between frames, comma for alignment
Start of frame     K27.7                         the next ``P``/4 columns are a radio frame
End of frame       K29.7                         the frame is complete
Control word       K28.0, then two data columns  eight bytes of control message
=================  ============================  ============================================

A frame is sent as the start column, ``P``/4 data columns and the end column, without idles or control words inside it. The receiver stamps the frame at the start column and cross-checks the column count against ``P`` of the header's profile (see Demapper). The transmitter sends at least one idle column every 256 columns outside frames.

A control word's eight bytes are: sequence number, message type, five argument bytes, and CRC-8 over the first seven bytes (polynomial x^8 + x^2 + x + 1, initial value 0). A word that fails its CRC is dropped. Every message except ``ACK`` is repeated every 8 us until an ``ACK`` with its sequence number returns. A repeated word keeps its sequence number, and a receiver acknowledges every copy but acts only on the first.

====  ===========  =======================================  =============
Type  Message      Arguments                                Sent by
====  ===========  =======================================  =============
0x01  ``ACK``      byte 0: sequence number acknowledged     both
0x02  ``REQUEST``  byte 0: profile                          modem
0x03  ``CONFIRM``  byte 0: profile, bytes 1 to 4: ``N``     FPGA
0x04  ``ACCEPT``   bytes 1 to 4: ``N``                      modem
0x05  ``REJECT``   byte 0: profile, bytes 1 to 4: ``N``     modem or FPGA
0x06  ``CANCEL``   bytes 1 to 4: ``N``                      FPGA
0x07  ``LINK``     byte 0: 1 for radio link up, 0 for down  modem
====  ===========  =======================================  =============

The note Modem link gives the gearbox bit order, the abort column, the control-word timing and the exact alignment rules. Lane alignment uses K28.5 as the comma. Lane deskew aligns the four lanes on the K27.7, K28.5 and K28.0 columns and tolerates up to four symbols of skew. Loss of the forwarded clock is declared after 2 us without an edge, as seen by a ``core_clk`` activity detector.

Profile handshake
-----------------

A profile change is asked for by the modem (``REQUEST``) or forced by the host. The FPGA picks the switch frame ``N`` = current frame + 32 and sends ``CONFIRM(p, N)``. It announces the switch in its headers only once ``ACCEPT(N)`` has arrived, and only if it arrived no later than frame ``N``-16. If it has not, the FPGA abandons ``N``, sends ``CANCEL(N)`` and confirms a new ``N``. An announced switch is never changed and takes effect at ``N``. The modem switches its radio profile only at a frame whose header names the new profile as ``CUR``, and never on the ``ACCEPT`` alone. A request that arrives while a switch is pending waits until the switch has taken effect, and the latest request wins. The far demapper switches at ``N`` when any one good header has announced it.

The note Profile handshake gives the protocol as model-checked, with the rules the model forced (an answer that outlives its frame or a cancel is dropped by the modem, and a request for the profile already being confirmed is not queued again). These rules replace the plan's, which gave no minimum lead and no way to abandon a confirmed frame. A late ``ACCEPT`` could otherwise make the modem switch while the mapper sent the old profile's frame, and an announcement that reached the far end later than ``N``-10 would miss the tracker's window. The 16-frame minimum leaves at least six headers before the far tracker's window opens.

A step into profile ``p`` is refused (``REJECT`` and an interrupt) while list ``p`` is unusable at either end or reported mismatched.

Run-list protection
~~~~~~~~~~~~~~~~~~~

One copy of the lists serves the mapper and the demapper. A list that is active or pending in either direction is write-protected. Before the host may rewrite list ``p``, the end sets ``p`` in its ``UNU`` mask and refuses steps into ``p``. The far end sets ``p`` in its ``UACK`` mask only once it refuses steps into ``p`` and has no switch into ``p`` pending. The near end opens ``p`` for writing only when the far ``UACK`` bit has been set in 32 consecutive good headers and ``p`` is neither active nor pending locally. A single header could carry a stale acknowledge of an earlier unlock. After the host locks ``p`` again and it passes the list check, ``p`` stays in ``UNU`` for 64 frames, so that a CRC comparison made after the rewrite has come back from the far end. A step into ``p`` is allowed only when ``p`` is usable at both ends and neither end reports it in ``MISM``.

Without the acknowledge, a step could select a list that the far end had started to rewrite, because the CRC rotation and the link delay make a far report up to 3 ms old.

Circuit ingress
---------------

Each line port's RCLK and RDATA pass a three-flop synchronizer in ``core_clk``. A rising edge of the synchronized RCLK takes the synchronized RDATA bit. The bits taken between two local frame ticks form that frame's container.

Loss of signal is declared at the close of a frame window in which 32 line bit periods (about 16 us at E1) passed without an RCLK edge, and cleared after 64 consecutive frame windows with a count within one of ``NOM``. While it is declared the container carries ``CNT`` = 3, and ``RUN`` advances by ``NOM``.

Demapper
--------

The demapper takes four bytes per cycle from the link receive FIFO. For a good header it uses ``CUR`` and checks that the frame's length equals ``P`` of ``CUR``. For a header that is not good it uses the profile of the last announced switch whose frame has passed, or the last good ``CUR`` otherwise, and accepts the frame only if its length equals that profile's ``P``. If the length matches another profile's ``P`` instead, the frame is demapped with that profile and counted. A frame whose length matches no profile is dropped and counted.

A far end that restarts (a ``core_clk`` reset or a power cycle) starts its frame counter again, and every frame it then sends is stale to our tracker, which would never lose frame alignment. The demapper therefore watches the frame counter of good headers. When a good header's ``FC`` differs by more than 32 from the frame number it expects, and the next good header continues the new count, it raises ``link_down`` for one cycle, so the tracker declares loss of frame and anchors again on the new count. The expected number stays on the old count until a jump is confirmed, so one header with a wrong ``FC`` that passes its ``HCRC`` raises nothing.

The demapper writes each container's bits into the circuit's elastic buffer, preceded by any fill bits, and then signals that the frame has landed. It presents every frame's number and start stamp to the tracker, and every good announcement to the tracker.

Frame tracker
-------------

The tracker keeps a smoothed timeline of far-end frames in local ticks. The smoothed instant of frame ``n``, ``Ts(n)``, follows the far end's reference slowly and never follows a latency step, because every recovery loop samples its read count at these instants.

Inputs, all in ``core_clk``:

===============================  ====================================================
Input                            Meaning
===============================  ====================================================
``frame_valid``                  one cycle, a frame's header has been taken
``frame_number[31:0]``           its frame number
``frame_stamp[31:0]``            ``tick`` of its start column
``switch_valid``                 one cycle, a good header announced a switch
``switch_frame[31:0]``           absolute frame number of the switch
``link_down``                    level, forwarded clock lost or modem reports link down
``land_valid``                   one cycle, all containers of a frame have been written
``land_frame[31:0]``             its frame number
===============================  ====================================================

Every input of the recovery channel (these, the write port, ``mode`` and ``enable``) passes three register stages at the channel's boundary, and every rule in this note applies to the inputs as they leave the third stage. A cycle ``t`` below is the cycle in which an input leaves that stage, three cycles after the demapper drove it. The stages carry the demapper's paths to the tracker and let the tracker prepare a frame's residual and range tests while the frame is in them. Frames arrive at least 195 cycles apart (the shortest frame on the link), so one frame never meets another in the stages. In the first three cycles after reset the stages give no valid input, with every circuit in E1 and enabled.

State:

=====================  =======================  =========================================================
Register               Format                   Meaning
=====================  =======================  =========================================================
``locked``             1 bit                    0 in hunt, 1 once anchored
``instant``            32.24 unsigned           ``Ts`` of frame ``index``, ticks with 24 fractional bits
``period``             14.24 unsigned           ticks per far frame, reset value 9,375.0
``index``              32 bits                  next frame whose instant is due
``first``              32 bits                  first frame with a valid instant since the anchor
``offset``             32-bit signed            ticks from ``Ts(n)`` to the expected stamp of ``n``
``age``                8 bits, saturating       frames accepted since the anchor
``missing``            4 bits                   instants passed since the last accepted frame
``outliers``           5 bits                   consecutive outlying residuals
``window``             1 bit, with ``S``        absorption window open around switch frame ``S``
``steady``, ``sum``    4 bits, 32-bit signed    steady run length and the sum of its residuals
``last``, ``last_r``   32 bits, 32-bit signed   frame number and residual of the last accepted frame
=====================  =======================  =========================================================

Every register is updated from the values it held in the same cycle, so one cycle can hold an instant and a frame without either seeing the other's update.

**Instants.** While ``locked`` is set, in every cycle in which ``tick`` - ``instant``\ [55:24] >= 0, the tracker raises the latch strobe for frame ``index``, adds ``period`` to ``instant`` (the ``period`` of that cycle, before any correction of the same cycle) and increments ``index``. It also increments ``missing``, unless a ``frame_valid`` arrives in the same cycle, which leaves ``missing`` at 0. Loss of frame is declared when ``missing`` reaches 5, or 11 while ``window`` is set. Instants fall half a frame before arrivals (see Anchor), so ``missing`` reaches ``k`` + 1 only when ``k`` frames in a row are lost. Four lost frames declare loss of frame in ordinary service and ten around a switch, which covers the largest latency rise (1 ms, eight frames) plus one frame.

**Hunt and anchor.** While ``locked`` is clear, the tracker waits for arrivals that are steady before it anchors, because frames that catch up after a latency fall arrive at link rate and would anchor the timeline up to 1 ms early. It keeps a 3-bit ``run`` and the stamp ``last_t`` of the last frame. While ``link_down`` is high, ``frame_valid`` is ignored and ``run`` is 0. Otherwise a ``frame_valid`` for frame ``n`` with stamp ``t`` increments ``run`` when ``n`` = ``last`` + 1 and \|``t`` - ``last_t`` - 9,375\| <= 64 (the difference taken as signed), and clears it otherwise, and then sets ``last`` = ``n`` and ``last_t`` = ``t``. A ``switch_valid`` in hunt is taken as for a locked tracker. The frame that brings ``run`` to 4 anchors the timeline to its ``n`` and ``t``:

- ``instant`` = (``t`` << 24) + 10 x ``period`` - (89,063 << 24), keeping the ``period`` learnt before;
- ``index`` = ``n`` + 10, ``first`` = ``n`` + 16, ``offset`` = 89,063, ``age`` = ``missing`` = ``outliers`` = ``steady`` = ``sum`` = ``run`` = 0, ``window`` cleared, ``last`` = ``n``, ``last_r`` = 0;
- the known switch ``S`` (as before this cycle) is kept when -32 < ``n`` - ``S`` < 32 and cleared otherwise, so a switch announced just before or during the outage still opens its window, and neither one long past nor one of a far end that has since restarted its count can. A ``switch_valid`` in the anchor cycle is applied after this test. When ``S`` is kept and ``n`` - (``S`` - 10) >= 0, ``window`` is set at the anchor;
- ``locked`` is set.

A far end that restarts counts from a lower frame number, so ``n`` - ``S`` of the anchor on the new count lies far below zero. A switch ``S`` kept from the old count would then block every later announcement, because a ``switch_valid`` is taken only when ``switch_frame`` - ``S`` > 0. The lower bound costs no genuine switch, because the handshake confirms ``N`` 32 frames after the current frame and no header before frame ``N`` - 32 names it, which gives ``n`` - ``S`` > -32 for every switch known at an anchor. The bound acts only at the anchor. A ``switch_valid`` that arrives in hunt after a far restart, or with the anchor frame, is still compared with the ``S`` of the old count and ignored, and the next announcing header after the anchor is taken instead.

``run``, ``last`` and ``last_t`` reset to 0, and loss of frame clears ``run``. ``last_t`` is written only in hunt. A ``switch_valid`` in hunt is taken even while ``link_down`` is high. A frame in hunt raises no ``trk_valid``, except the anchor.

89,063 ticks is nine and a half nominal frames. The timeline therefore runs 1.19 ms ahead of the arrivals at the anchor, so every frame's instant has passed before the frame lands whatever the modem latency later does within its 1 ms range (see Budgets), and every instant falls half a frame from the arrivals on either side. The first ten frames after the anchor have no instant. Landing passes start at frame ``n`` + 16, when the buffer holds enough bits written since the anchor that the re-centered reader starts 2.5 frames after the first of them. No loop has to be marked at the anchor, because the hold pass at reset or at loss of frame has set ``recenter`` and nothing clears it before that landing pass.

**Accepted frames.** While ``locked`` is set, a ``frame_valid`` for frame ``n`` with stamp ``t`` clears ``missing`` and increments ``age`` (saturating), early and stale frames included. The gear of its correction is chosen on ``age`` before this increment. If ``n`` - ``index`` >= 0 the frame is early, and if ``index`` - ``n`` > 32 or ``n`` - ``first`` < 0 it is stale. Both are counted and change nothing else apart from the opening of the window below, and leave ``last`` and ``last_r`` unchanged. Otherwise the residual is

    ``r`` = ``t`` - ((``instant`` - (``index`` - ``n``) x ``period``) >> 24) - ``offset``   (32-bit, signed)

The subtracted term is the instant of frame ``n`` as the timeline now places it. Taking the instant as it was when it fell due, about ten frames earlier, would delay every correction by 10 or 11 frames, and the fast gear would then oscillate with growing amplitude. An instant that falls due in the cycle of the frame adds ``period`` to ``instant`` and 1 to ``index``, so the term does not change. ``index`` - ``n`` lies in 1 to 32 for every frame that is neither early nor stale.

A ``switch_valid`` makes its frame the known switch ``S`` when ``switch_frame`` - ``last`` > 0 and either no switch is known or ``switch_frame`` - ``S`` > 0. Otherwise it is ignored. A later switch therefore extends an open window, which then closes only after the later switch. The handshake puts consecutive switches at least 33 frames apart, so without this a switch announced only while the previous window was open would be lost. A ``frame_valid`` in the same cycle as a ``switch_valid`` does not see the new ``S``. When that frame closes the window, the new ``S`` is kept and the window is cleared, and it opens again by the usual rule. If a switch ``S`` is known and ``n`` - (``S`` - 10) >= 0, ``window`` is set before the frame is used. This holds for every ``frame_valid`` while ``locked`` is set, early and stale frames included, because the first 15 frames after an anchor are stale and a latency rise at a switch among them would otherwise find the window clear. Then, for a frame that is neither early nor stale:

- *In the window*, the frame is steady if ``n`` = ``last`` + 1 and \|``r`` - ``last_r``\| <= 8. A steady frame increments ``steady`` and adds ``r`` to ``sum``, and any other frame clears both. When ``steady`` reaches 8 and ``n`` - ``S`` >= 32, the window closes: ``offset`` += ``sum`` >>> 3, ``window`` and ``S`` are cleared, ``steady`` = ``sum`` = 0. When ``steady`` reaches 8 earlier, ``steady`` and ``sum`` are cleared and a new run starts. A frame in the window that does not close it declares loss of frame when ``n`` - ``S`` >= 256. ``instant`` and ``period`` are not changed in the window.
- *Outside the window*, a residual with \|``r``\| > 256 is an outlier. It leaves the timeline unchanged and increments ``outliers``, and 16 in a row declare loss of frame. Any other residual clears ``outliers`` and corrects the timeline with gear shifts ``a`` and ``b``:

    ``instant`` += ``r`` << (24 - ``a``),   ``period`` += ``r`` << (24 - ``b``)

  When an instant is due in the same cycle, ``instant`` takes both additions.

  with ``a`` = 3 and ``b`` = 7 while ``age`` < 64, and ``a`` = 6 and ``b`` = 13 after. The correction of ``instant`` applies to the next instant due.

In both cases, outliers included, ``last`` = ``n`` and ``last_r`` = ``r`` afterwards. The difference \|``r`` - ``last_r``\| is formed without overflow.

Each gear pair keeps ``b`` = 2 ``a`` + 1, which gives a damping factor of 0.71. The fast gear settles a 100 ppm reference offset (0.94 ticks per frame) within the first 64 frames, and the slow gear has a time constant of about 64 frames (8 ms).

The window is held until arrivals have been steady for eight frames and at least 32 frames have passed the switch. The plan closed it ten frames after the switch. After a step up with the modem latency falling by 1 ms, frame ``S`` must wait for the old profile's frames still in the modem, and each 7,824-byte frame then gains only 46.8 us on the link, so arrivals are late for about 20 frames. Following the rest of that catch-up as reference drift would move every output clock by hundreds of unit intervals.

**Loss of frame.** The causes are evaluated in every cycle ``h`` in which ``locked`` is set, on that cycle's registers and inputs: ``link_down`` is high, the instant of cycle ``h`` brings ``missing`` to its limit, the frame of cycle ``h`` reaches the window limit, or it is the 16th outlier in a row. Cycle ``h`` is otherwise processed as usual. In cycle ``h`` + 1 ``locked`` is clear, the ``lof`` output is high for one cycle, a hold pass of the filter engine is requested and the event is counted. While ``link_down`` stays high, ``frame_valid`` is ignored and the tracker stays in hunt.

**Landing.** A ``land_valid`` for frame ``n`` requests a landing pass of the filter engine when ``locked`` is set, ``n`` - ``first`` >= 0 and 1 <= ``index`` - ``n`` <= 32. Any other landing is counted and ignored. The tracker keeps the cycle ``tL`` of its latest latch strobe, so that a landing pass for the frame latched last never starts before ``tL`` + 18 (see Filter engine).

Elastic buffer
--------------

Each circuit has a buffer of four DP16KD blocks, organized as 4,096 words of 18 bits, 73,728 bits in all (36 ms at E1, 47.8 ms at DS1). The writer and the reader each keep a count of bits, ``W`` and ``rcount``, modulo ``M`` = 589,824 (eight times 73,728, in 20 bits), and a bit address that advances with the count modulo 73,728. A per-circuit ``base``, also modulo ``M``, is added to ``rcount`` to give the reader's logical position ``rcount`` + ``base``. Differences of counts are taken modulo ``M`` and read as signed, in [-``M``/2, ``M``/2), which is exact while the fill stays within 294,912 bits. Because ``M`` is a multiple of the buffer size, a position modulo ``M`` also fixes the bit address, so the reader lands on the right bit after a re-center whatever the length of the outage before it. Counts modulo 2^20 would not, because 2^20 is 16,384 modulo 73,728.

The write port is shared by all circuits and takes at most one byte per cycle:

=====================  =====================================================================
Signal                 Meaning
=====================  =====================================================================
``wr_valid``           a write this cycle
``wr_circuit[3:0]``    circuit
``wr_data[7:0]``       bits, the first in bit 7
``wr_count[3:0]``      number of valid bits, 1 to 8, taken from bit 7 down
=====================  =====================================================================

A write in cycle ``t`` is counted in ``W`` from cycle ``t`` + 1. A write with a count of 0 or above 8 writes nothing and is counted as a port error. Fill bits are written through the same port. A read of a bit written in the same cycle returns the old bit, and the buffer's content after configuration is 0.

The reader is driven by the circuit's NCO. When the NCO's upper half carries out in cycle ``t``, the bit at the reader's logical position is driven on TDATA from cycle ``t`` + 1, or 1 when ``ais`` is set in cycle ``t``, and ``rcount`` increments. AIS therefore starts and ends on bit boundaries. When ``base`` changes by ``D``, the reader's address moves by ``D`` modulo 73,728 in the cycle the pass's results take effect. The data it reads is not used until AIS is removed one pass later (below), which leaves the address arithmetic a whole frame.

NCO
---

Each circuit has a 32-bit phase accumulator in two 16-bit halves, ``lo`` and ``hi``, with a registered carry ``c`` between them, and a 32-bit frequency word ``F``. In every cycle ``t``:

- {``c``, ``lo``} (``t`` + 1) = ``lo``\ (``t``) + ``F``\ [15:0](``t``)
- {``wrap``, ``hi``} (``t`` + 1) = ``hi``\ (``t``) + ``F``\ [31:16](``t``) + ``c``\ (``t``)
- ``rcount``\ (``t`` + 1) = (``rcount``\ (``t``) + ``wrap``\ (``t`` + 1)) mod ``M``

TCLK is ``hi``\ [15], so the bit changes on its falling edge and the line chip samples it on the rising edge. All of ``lo``, ``hi``, ``c`` and ``rcount`` reset to 0. The split adder leaves no feedback path wider than 16 bits in one cycle, and the upper half simply lags by one cycle.

``F`` resets to the E1 value of ``F_nom`` and changes only when a pass of the filter engine writes it. A hold pass is requested in cycle 3, the first cycle in which ``mode`` and ``enable`` leave the input stages, so every circuit runs at its own mode's rate and sends AIS before any frame arrives. While ``locked`` is clear, a hold pass is also requested in every cycle in which ``mode`` or ``enable``, as they leave the stages, differ from the cycle before. The host writes a circuit's mode after reset, while the circuit is disabled, and no landing pass runs before the anchor to take it up, so without this a DS1 circuit would read at the E1 rate until its re-center and start 600 bits short of its target. While ``locked`` is set, a hold pass would put every circuit into holdover, so the landing passes take up the change. A circuit needs about 3 ms of landing passes disabled at its new mode before it takes part in the loop again, or its loop winds up to several hundred ppm. The host's register bank therefore drives ``enable`` low toward the recovery channel for 25 frame ticks (3.000 to 3.125 ms) from every mode change, whatever the host writes to the enable bit meanwhile (see the interface note). The recovery channel treats this as any other disabled period. With the hold, a change from E1 to DS1 of a locked circuit settles within 1 ppm of its source 1.5 s after the change and keeps its integrator within 100 ppm of the new nominal rate (note Recovery model and fade scenario). TDATA resets to 1. One unit of ``F`` is 75 MHz / 2^32 = 0.01746 Hz, which is 0.0085 ppm at E1 and 0.0113 ppm at DS1.

The read count sampled for frame ``j`` is taken when the tracker raises the latch strobe for ``j`` in cycle ``tL``. For circuit ``c`` it is the NCO state during cycle ``tL`` + 1 + ``c``:

    ``R``\ :sub:`c`\ (``j``) = {``rcount``\ [19:0], ``hi``\ [15:8]}   (28 bits, 8 fractional)

and it is kept in a history of 32 frames per circuit, addressed by ``j`` mod 32.

Filter engine
-------------

One pipelined engine serves all 16 loops from a state memory. A pass issues circuits 0 to 15 in consecutive cycles ``p`` to ``p`` + 15. Circuit ``c`` reads its state and ``R``\ :sub:`c`\ (``n``) in cycle ``p`` + ``c``, and its results (``F``, AIS and the state) take effect in cycle ``p`` + 12 + ``c``. A pass requested in cycle ``s`` starts in the first cycle ``p`` >= ``s`` in which no other pass is issuing. A landing pass for frame ``index`` - 1 (``index`` as in the cycle the pass would start), whose latch strobe was raised in cycle ``tL``, also waits until ``p`` >= ``tL`` + 18, so that it never reads a history entry in the cycle it is written. One request can wait while a pass issues. A waiting request that may start leaves the waiting slot before a new request of the same cycle is queued. A landing request that finds one already waiting is dropped and counted, and a hold request replaces a waiting landing request.

Per-circuit constants:

========  ===================  ======================
Mode      ``F_nom``            ``V`` (target, bits)
========  ===================  ======================
E1 (0)    117,281,240          6,144
DS1 (1)   88,419,060           4,632
========  ===================  ======================

``F_nom`` is the line rate times 2^32 / 75 MHz, rounded to the nearest integer. ``V`` is 3 ms of line bits.

Per-circuit state, with reset values:

==============  ==================  ===========  ==================================================
State           Format              Reset        Meaning
==============  ==================  ===========  ==================================================
``I``           32-bit signed       0            integrator, ``F`` units with 16 fractional bits
``base``        20 bits             0            offset of the reader's logical position
``gear``        1 bit               0            0 acquisition, 1 tracking
``steady``      9 bits              0            consecutive small errors in acquisition
``recenter``    1 bit               1            the next landing pass re-centers
``ais``         1 bit               1            the circuit sends AIS
``clear``       1 bit               0            AIS is removed at the next landing pass
``slips``       16 bits, wrapping   0            slips counted
==============  ==================  ===========  ==================================================

``mode[15:0]`` and ``enable[15:0]`` are static inputs from the host registers.

**Landing pass for frame n.** For circuit ``c``, with ``W`` the writer's count during the request cycle ``s`` (sampled for all circuits in that cycle and held while the request waits) and ``R`` = ``R``\ :sub:`c`\ (``n``):

1. ``fill`` = (``W`` - ``R``\ [27:8] - ``base``) mod ``M``, read as signed.
2. ``e`` = (``fill`` << 8) - ``R``\ [7:0] - (``V`` << 8), a signed error in units of 1/256 bit.
3. ``live`` = (``W`` - ``rcount`` - ``base``) mod ``M``, read as signed, with ``rcount`` during cycle ``p`` + ``c``. For an enabled circuit whose ``recenter`` is clear, a slip is counted when ``live`` < 0 (underrun) or ``live`` > 73,728 (overrun). A circuit waiting for its re-center has no valid fill, so it is not checked.
4. A disabled circuit takes ``F`` = ``F_nom``, ``I`` = 0, ``gear`` = ``steady`` = 0, ``recenter`` = ``ais`` = 1, ``clear`` = 0, and reports ``e`` and the landing frame like any other.
5. Otherwise, if ``recenter`` is set or a slip was counted, the circuit re-centers: ``base`` += ``e`` >>> 8 (modulo ``M``), ``F`` = ``F_nom`` + (``I`` >>> 16), ``steady`` = 0, ``recenter`` = 0, ``ais`` = 1, ``clear`` = 1. ``I`` and ``gear`` are kept.
6. Otherwise the loop filter runs:

   - ``ec`` = ``e`` clamped to [-2^23, 2^23 - 1];
   - ``I`` = ``I`` + (``ec`` << 4) in acquisition, ``I`` + ``ec`` in tracking, saturated to [-2^31, 2^31 - 1];
   - ``P`` = ``ec`` in acquisition, ``ec`` >>> 2 in tracking, clamped to [-2^15, 2^15 - 1];
   - ``F`` = ``F_nom`` + (``I`` >>> 16) + ``P``, with the new ``I``;
   - in acquisition, ``steady`` increments when \|``ec``\| < 128 and clears otherwise, and at 256 ``gear`` becomes tracking and ``steady`` clears; in tracking, \|``ec``\| >= 2^14 returns ``gear`` to acquisition;
   - if ``clear`` is set, ``ais`` = 0 and ``clear`` = 0.

**Hold pass.** For every circuit: ``F`` = ``F_nom`` + (``I`` >>> 16), ``ais`` = 1, ``recenter`` = 1, ``clear`` = 0. ``I``, ``gear`` and ``base`` are kept. A disabled circuit is handled as in step 4.

``>>>`` is an arithmetic shift, which rounds toward minus infinity.

Loop gains
~~~~~~~~~~

One bit of error moves ``F`` by 256 units, 4.47 Hz, in acquisition. Per frame the fill then changes by 4.47 x 125 us = 5.6e-4 of the error, so the proportional gain ``kp`` is 4.47 per second. The integrator adds 1/4,096 of ``e`` per frame in acquisition, which is ``ki`` = 8.73 per second squared. The loop is second order with natural frequency ``wn`` = sqrt(``ki``) = 2.95 rad/s and damping ``kp`` / (2 ``wn``) = 0.76. Tracking divides ``kp`` by 4 and ``ki`` by 16, which keeps the damping and gives ``wn`` = 0.74 rad/s. The measurement delay of at most 17 frames (2.1 ms) costs less than 0.01 rad of phase margin at either crossover.

The integrator's range is +-32,768 ``F`` units, which is +-280 ppm at E1 and +-370 ppm at DS1, well beyond the +-50 ppm and +-32 ppm of the sources.

Why a step does not move the output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``W``\ (``n``) counts the bits the far end took through its frame ``n``, which depends only on the source. ``R``\ (``n``) is taken at ``Ts``\ (``n``), which does not move at a step, because the tracker absorbs the latency change into ``offset``. Neither the position of a container in the frame nor the time at which it lands enters the error. A latency change therefore changes only the physical fill of the buffer, by at most 1 ms of bits, and never the control error.

Link loss and return
~~~~~~~~~~~~~~~~~~~~

At loss of frame the hold pass freezes every loop at its integrator frequency and sets AIS, and the tracker returns to hunt. The readers keep running meanwhile, so a long outage leaves each reader far from its writer. When frames return, the tracker anchors on the fifth frame of a steady run. The first landing pass after the anchor, 16 frames later, re-centers every buffer at ``V``, and the next landing pass removes AIS. Service therefore returns about 21 frames (2.6 ms) after the first steady frame, far inside the 2 s limit, and the first bit sent is the first bit written after the anchor or a later one.

Recovery channel ports
~~~~~~~~~~~~~~~~~~~~~~

Besides the inputs above, the write port and ``mode`` and ``enable``, the recovery channel drives TCLK and TDATA of all 16 circuits and the following observation ports, which the testbenches compare with the model in every cycle. Every output is a register, so its value in cycle ``t`` depends only on inputs before ``t``. The fields of a group are compared only in cycles where its valid is high.

==========================  =====================================================================
Output                      Meaning
==========================  =====================================================================
``tick[31:0]``              the tracker's cycle counter
``upd_valid``               the results of one circuit's pass take effect in this cycle
``upd_circuit[3:0]``        circuit
``upd_frame[31:0]``         frame of the landing pass (0 for a hold pass)
``upd_kind[1:0]``           0 filter, 1 re-center, 2 hold, 3 disabled
``upd_error[31:0]``         ``e`` before clamping (0 for a hold pass)
``upd_integral[31:0]``      ``I`` after the pass
``upd_freq[31:0]``          ``F`` after the pass
``upd_base[19:0]``          ``base`` after the pass
``upd_gear``, ``upd_ais``   ``gear`` and ``ais`` after the pass
``upd_slip``                a slip was counted in this pass
``trk_valid``               the tracker used a ``frame_valid`` in the previous cycle
``trk_frame[31:0]``         its frame number
``trk_code[2:0]``           0 tracked, 1 window, 2 window closed, 3 outlier, 4 early, 5 stale, 6 anchor
``trk_residual[31:0]``      ``r`` (0 for anchor, early and stale)
``trk_instant[55:0]``       ``instant`` after the update
``trk_period[37:0]``        ``period`` after the update
``trk_offset[31:0]``        ``offset`` after the update
``lof``                     one cycle, loss of frame declared
``locked``                  the tracker's ``locked`` register
==========================  =====================================================================

Line framers
------------

Each port has a framer that monitors the line input and the egress stream in the port's mode. It never alters the carried bits, and AIS is inserted only by the recovery channel. Errors and alarm seconds go to counters, where an alarm second is a second of the local one-second tick in which the alarm was declared at any time.

E1 (the usual G.704 frame of 32 time slots, 256 bits):

- Frame alignment is found when a correct FAS (x0011011 in time slot 0) is followed one frame later by bit 2 of time slot 0 set, and by a correct FAS one frame after that. It is lost after three consecutive incorrect FAS words.
- CRC-4 multiframe alignment is found when the multiframe alignment word (001011 in bit 1 of the NFAS frames) is seen in two consecutive multiframes, and is lost with frame alignment or when 915 of 1,000 CRC-4 blocks are errored. A CRC-4 block error is counted for every submultiframe whose received CRC-4 differs from the one computed over the previous submultiframe.
- E-bits (bit 1 of frames 13 and 15) received as 0 are counted as far-end block errors.
- RAI is declared after bit 3 of four consecutive NFAS words is 1, and cleared after four consecutive 0.
- AIS is declared when two consecutive 512-bit windows each hold fewer than three zeros, and cleared when two consecutive windows each hold three or more.
- LOS is the ingress loss of signal above, or 255 consecutive zeros.

DS1 (193-bit frames):

- ESF: the framing pattern 001011 in frames 4, 8 to 24 of the 24-frame multiframe. Alignment is found when the pattern is correct for two consecutive multiframes and lost when two of four consecutive framing bits are in error. CRC-6 (x^6 + x + 1, in frames 2, 6 to 22, over the previous multiframe with the framing bits set to 1) errors are counted.
- SF: Ft 101010 in the odd frames and Fs 001110 in the even frames of the 12-frame superframe. Alignment is found when 24 consecutive framing bits are correct and lost when two of four consecutive Ft bits are in error.
- Yellow alarm is declared in ESF when the data link carries the pattern 11111111 00000000 in 16 consecutive repetitions, and in SF when bit 2 of every time slot is 0 for 255 consecutive time slots. It is cleared when the condition has been absent for 1 s in ESF, or for 255 time slots in SF.
- AIS is declared when two consecutive 3,088-bit windows each hold fewer than three zeros, and cleared as for E1.
- LOS is the ingress loss of signal above, or 175 consecutive zeros.

The egress monitor runs the same logic on TDATA at TCLK. An alarm there while the recovery channel does not send AIS is a service fault and raises the circuit interrupt. The note Line framers gives the reframe search, the order of the detectors and the rules where this section is silent: LOS holds every other detector cleared, 915 errored CRC-4 blocks of 1,000 are taken as false frame alignment, a far end that sends no CRC-4 multiframe keeps frame alignment with no CRC-4 or E-bit counts, RAI and yellow are read only while frame aligned, and an alarm shown across a second tick counts in both seconds.

Every monitor searches for its frame on its own. An E1 monitor declares frame alignment once a single phase of the double frame remains that has passed every FAS word and NFAS bit 2 check since the start of its search, and that phase has passed FAS, NFAS and FAS. A phase that matches every check by chance cannot be told from the true one, so alignment waits until it fails, for at most 31 double frames. From the 15,873rd bit of the search, frame alignment is declared at the first FAS word passed by any phase that has passed every check so far and has passed FAS, NFAS and FAS, and that phase is taken. A payload that imitates the FAS for good keeps two phases passing every check, and either of them may then be taken. The note Line framers gives what a line with errors does. An ESF candidate is confirmed by two CRC-6 checks in a row before frame alignment is declared. The reframe time is counted in line bits from the first bit of a search (after a restart of the monitor, the end of LOS or a loss of frame) to the bit at which frame alignment is declared, and holds with all 32 monitors searching at once, as after a link return:

=============================================  ==========  =======
Line                                           Line bits   Time
=============================================  ==========  =======
E1, basic frame or CRC-4                       1,030       503 us
E1 while a second phase passes every check     16,384      8.0 ms
DS1 SF                                         4,632       3.0 ms
DS1 ESF                                        31,266      20.3 ms
DS1 ESF with a steady imitation of FPS         44,776      29.0 ms
=============================================  ==========  =======

Ethernet path
-------------

Each port is a 1000 Mb/s full-duplex MAC over RGMII. Classification happens in its receive path, so that the receive FIFO can drop by class. The class is the VLAN PCP through the host's PCP map when the frame carries a tag with TPID 0x8100, else the DSCP of an IPv4 (0x0800) or the traffic class of an IPv6 (0x86DD) frame through the host's DSCP map, else the port's default class register (reset value 0). The maps reset to the PCP itself and to the three top bits of the DSCP. Frames from 64 to 2,000 bytes (destination address to FCS) are carried, which covers 1,522 bytes with one VLAN tag. A frame with a bad FCS or with RX_ER asserted, shorter than 64 bytes or longer than 2,000 bytes is dropped whole and counted at the MAC. Carrier extension and false carrier between frames are ignored.

Each receive FIFO holds 8 KB in four block RAMs and delivers only whole good frames to ``core_clk``. A frame of class 7 is kept only if the FIFO has at least 2,004 bytes free, and a frame of a lower class ``c`` only if it has at least 4,008 + 192 x (6 - ``c``) bytes free, counted from the frame's first byte, and a frame that fails its test is dropped whole and counted by class. The test is made as soon as the class is known, at the 18th byte at the latest. The reader takes 75 million words a second against at most 31.25 million from the line, so while it keeps up the FIFO holds at most the previous frame at a test and no class is refused. The frame the reader is still draining never causes a refusal, and a 2,000-byte class 7 frame (2,004 bytes with its descriptor) always finds room behind frames of lower classes. When the write path toward the SDRAM backs up, the lowest classes are refused first and class 7 keeps the last 2,004 bytes. The drop thereby sheds what the SDRAM cannot write (see Budgets).

The SDRAM (8M x 32, 32 MB) holds eight rings of 4 MB, one per class. A frame of class ``c`` is admitted when its ring has room and the total occupancy plus the frame does not exceed the class threshold ``Q``\ :sub:`c`. The reset values are ``Q``\ :sub:`c` = 16 MB + ``c`` x 2 MB for classes 0 to 6 and 32 MB for class 7. A ring holds at most 4 MB, so classes 0 to 5 together never pass 24 MB and classes 6 and 7 always find their whole rings. With 30 MB for class 7, a full class 6 ring would leave class 7 only 2 MB. A refused frame is dropped and counted by class. An admitted frame is never discarded afterwards, except when a ``mem_clk`` reset declares the rings lost. The scheduler serves the rings in strict priority, class 7 first, and feeds the mapper's Ethernet bytes through a prefetch FIFO of two frames (4,000 bytes) in GFP-F framing. At the far end the delineator checks each frame's FCS, drops and counts a frame that fails, and sends the others without their FCS to the port's transmit FIFO (8 KB per port). The transmitter sends each frame whole, with preamble, SFD, a new FCS and at least 12 bytes of gap.

A transmit FIFO takes a frame when it has 2,000 bytes free at the frame's first word, so it drops only at an ``eth_tx_clk`` reset. The demapper hands over a radio frame's 7,216 Ethernet bytes in about 24 us, at up to a word a cycle, while the line takes 125 bytes a microsecond once a frame is complete. With every frame for one port, a frame of up to 1,518 bytes left over from the previous radio frame and one more in flight, a port's FIFO holds at most about 5,800 bytes, and it empties within 71 us, before the next radio frame. A FIFO of 4 KB would drop the third long frame of such a run, whatever its class.

Ring ``c`` occupies 4 MB from byte address ``c`` x 4 MB, and slot ``s`` of it is one 2 KB row of the SDRAM: bank ``s`` mod 4, row ``c`` x 512 + ``s`` / 4. Word 0 of a slot holds the frame's length, class and port, and the frame follows from word 1, so a slot holds up to 2,044 bytes. Consecutive slots of a ring fall in different banks, which lets the controller open the next row while a burst runs.

Resets
------

Every clock domain has a reset synchronizer fed by the board reset and the lock of its PLL, with asynchronous assertion and synchronous release. The host can reset each domain alone through a register. A crossing FIFO holds both of its sides not ready while either side is in reset, and clears both pointer sets before either side is released, so no port accepts a transfer while the logic behind it is in reset.

==================  ====================================================================================
Domain reset alone  Effect
==================  ====================================================================================
``core_clk``        Every core unit restarts. The mapper sends no frames until its first frame tick, so the far end loses frame alignment, holds its loops and sends AIS, and recovers within 2 s once frames return. Local circuits send AIS until the tracker anchors and re-centers. That AIS lasts about 2.8 ms, which is shorter than the DS1 AIS rule of two 3,088-bit windows (4 ms), so DS1 equipment after a reset image can miss the AIS and see the return at the re-centered position, within about a bit of the old one, as a slip. E1 equipment declares AIS after two 512-bit windows and realigns. The queue state is lost, so every queued frame is lost, and the host registers return to their reset values. The ``mem_clk`` domain is reset with it and the SDRAM controller repeats its power-up sequence, because bursts still in the controller would otherwise complete into a queue table that no longer knows them. The SDRAM controller does not rely on this. When the queue unit's crossings hold for a ``core_clk`` reset while ``mem_clk`` runs, the controller drops every write it holds, sends the bursts of a write whose row is already open with every beat masked, posts no completion for any of them and takes no word from the write-data FIFO.
``mem_clk``         The SDRAM controller repeats its power-up sequence. The rings are declared lost and the queue manager counts their frames as dropped. Frames arriving meanwhile are refused by class as when the write path backs up. Circuits are not affected.
``eth_tx_clk``      Both MAC transmitters stop and their FIFOs are cleared. Frames in them are lost and counted.
``eth0/1_rx_clk``   That MAC's receiver restarts at the next preamble. The frame in progress is lost and counted.
``mdm_tx``          The link transmitter and its FIFO are cleared. The mapper is held back while the FIFO is not ready, cuts the frame it holds at the next tick (counted in late frames) and sends the rest of it after the release, so the first frames after a held reset can leave up to a frame period after their tick. The far end loses frame alignment after four missing frames and recovers as after a link loss.
``mdm_rx``          The receiver realigns. Frames lost meanwhile are filled by the fill rule when fewer than four are missing, and otherwise give loss of frame and recovery.
==================  ====================================================================================

Budgets
-------

**One-way circuit delay.** A bit waits at most one frame in its container, one frame in the mapper and up to 78 us on the link. The modem adds its latency, at most 1 ms (an assumption). At the anchor the smoothed timeline runs 1.19 ms ahead of the arrivals, and a bit is read 3 ms (``V``) after the instant of its frame. After a later latency change of up to 1 ms in either direction, the delay is

    2 x 125 us + 78 us + 1 ms + 3 ms - 1.19 ms + 1 ms = 4.14 ms

in the worst case, against the 10 ms limit. The plan's target fill of 2 ms is raised to 3 ms because the timeline leads the arrivals at the anchor. The latest a frame can land after its instant is 1.19 ms + 1 ms + 78 us = 2.27 ms, and its first bit is read 3 ms - 125 us = 2.875 ms after the instant, which leaves 0.6 ms of margin against underrun. The physical fill never exceeds 3 ms + 1 ms of line bits, far below the 36 ms of the buffer.

**SDRAM.** 32 bits at 100 MHz are 3.2 Gb/s, 2.24 Gb/s at 70% efficiency. Both ports at line rate with 1,518-byte frames write 1.97 Gb/s, and reads at 500 Mb/s take 0.46 Gb/s (7,216 Ethernet bytes a frame), 2.44 Gb/s in all. At 70% the receive FIFOs' class drop would have to cap writes at 2.24 - 0.46 = 1.78 Gb/s. The controller reaches 97% with 1,518-byte frames (one row a slot, bursts of eight, the next row opened during the current bursts), so the load is 78% of the bus and the class drop acts only when the write path backs up for another reason. With 64-byte frames efficiency falls to 64%, both ports offer 2.98 million frames a second against about 1.9 million that the memory can write and read, and the class drop then sheds the difference from the lowest class up.

**Modem link.** A frame at 500 Mb/s takes 7,808 bytes, a start and an end column and a control word in its gap, 7,824 bytes or 78.2 us of the 100 Mbyte/s link, which is 63% of the frame period.

=======  ===========  ============  ==========
Profile  ``P``        Link time     Link load
=======  ===========  ============  ==========
0        7,808        78.2 us       63%
1        6,248        62.6 us       50%
2        4,684        47.0 us       38%
3        3,904        39.2 us       31%
4        3,124        31.4 us       25%
5        2,340        23.6 us       19%
6        1,560        15.8 us       13%
7        780          8.0 us        6%
=======  ===========  ============  ==========

**Block RAM.** 124 of 208 in the plan: 64 for the circuit buffers, 12 for the mapper pair (one shared table copy of four blocks, five at ten profiles, plus container and FIFO blocks), 12 for the MACs, 24 for the queues, 8 for the modem link and 4 for the host. The recovery channel's read-count history adds one block to its 64. The reports give the real figure per unit.

**SPI read.** At 10 MHz a bit lasts 100 ns. The SCK synchronizer takes 27 to 40 ns and the register read is a ``core_clk`` copy that is ready inside the turnaround byte, and MISO is launched on the detected rising edge, so every read fits one SCK period.

**Pins.** 177 of the package's 205 user I/O.

Assumptions
-----------

These figures belong to external parts and are assumed until the parts are characterized.

- The modem's latency is at most 1 ms in every profile, and changes by at most 1 ms at a step.
- The modem delivers frames in order at the link rate, and carries a frame's header unchanged.
- The modem's and the far end's references are within 50 ppm of nominal, so two ends differ by at most 100 ppm.
- The SDRAM is an 8M x 32 SDR part (4 banks x 4,096 rows x 512 columns) at 100 MHz with CAS latency 3. Its figures are those of the data sheet of a typical part at the 143 MHz grade, ISSI "IS42S32800J 8M x 32 256Mb Synchronous DRAM", typed in and not read from that data sheet here: tRCD 18 ns, tRP 18 ns, tRAS 42 ns, tRC 60 ns, tRFC 60 ns, tWR 2 clocks, tRRD 12 ns, tMRD 2 clocks, tREFI 7.8 us, tAC 5.4 ns, tOH 2.5 ns, tIS 1.5 ns, tIH 0.8 ns, tLZ 1.0 ns, tHZ 5.4 ns.
- The SDRAM interface budget takes the I/O cell and route delays of the routed design and assumes the part, board and clock network figures that the note I/O timing budget marks. With them the SDRAM clock pin may rise 5.144 to 8.577 ns after the ``mem_clk`` edge on grade 8, and we set it at 5.208 ns (187.5 degrees), 0.064 ns inside the early end, which the read hold at the fast corner sets.
- The RGMII PHYs add their clock delay on both directions (the delay mode of the PHY), so the FPGA captures and launches edge-aligned. The receive budget assumes the PHY's data valid 1.2 ns either side of each RXC edge and 0.1 ns of board skew, and each data and control input passes a DELAYG of 39 taps set outright in front of its IDDRX1F. The transmit budget assumes 0.25 ns of ODDRX1F output skew and 0.1 ns of board skew against the PHY's internal delay. The note I/O timing budget gives both from the routed design.
- The PHYs drive MDIO at most 300 ns after MDC rises.
