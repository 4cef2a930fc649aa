Host unit
=========

The host unit sits in ``core_clk`` and holds the SPI slave, the register bank with the counter bank, the profile handshake with its run-list protection, and a host read copy of the run lists. The SPI slave turns pin activity into single-cycle register reads and writes. The register bank answers every read from ``core_clk`` registers or block RAM in a fixed number of cycles, so a read never waits on another clock domain or on counter traffic. The handshake speaks to the modem through the control-word transport and drives the header fields that the mapper samples at each frame tick.

=====================  ==================================================================================
Unit                   Contents
=====================  ==================================================================================
``host_unit``          the four units below, wired together, and the top level's view of the host
``spi_slave``          pin synchronizers, command, write and read fields, read-ahead of each word
``register_bank``      register map, counter bank, mode hold, interrupts, ``SECONDS`` and ``second_tick``
``profile_handshake``  switch state machine, request slot, control words, header fields
``list_guard``         per-list protection states, ``UNU``, ``UACK`` and ``MISM`` masks, write queue
``list_shadow``        host read copy of the run lists in block RAM (``RUN_ENTRY`` reads)
=====================  ==================================================================================

Two small parts serve the other units' counter streams and sit in the circuit core: ``event_collector`` turns single-cycle pulses into increments, and ``counter_merge`` joins streams in round robin.

Profile handshake
-----------------

The handshake follows the rules of its Murphi model. Each rule of the model is one step in the RTL, and the steps that can meet in one cycle are applied in a fixed order that the model allows: the start or refusal of a waiting request first, then the received control word, then a host force, then the frame rules. The start step reads registers only.

We use the mapper's ``frame_count``, which is the frame that the next tick starts. The frame of the next header is therefore ``frame_count`` + ``frame_tick``, and every rule below counts from it.

=============  ==========================================================================================
State          Meaning
=============  ==========================================================================================
``IDLE``       no switch open
``CONFIRMED``  ``CONFIRM(p, N)`` sent, waiting for the modem's answer
``ANNOUNCED``  ``ACCEPT(N)`` taken in time, every header carries ``ANN``, ``NXT`` = ``p``, ``SW`` = ``N``
``SWITCHING``  frame ``N`` - 1, the header fields already name ``p`` and the switch is still open
=============  ==========================================================================================

The rules are:

- A waiting request is served when the handshake is ``IDLE``, the control channel is free (no word of ours is unacknowledged), no ``CANCEL`` or ``REJECT`` of ours waits and the modem last reported its link up. A request for the profile in use is dropped without an answer. A request into a profile that is not usable is refused, with ``REJECT(p)`` when it came from the modem, and counted with the step-refused interrupt in either case. Otherwise the handshake sends ``CONFIRM(p, N)`` with ``N`` = next header frame + 32.
- ``ACCEPT(N)`` is taken only in ``CONFIRMED``, for the confirmed ``N``, and only while ``N`` minus the next header frame is at least 16. The switch is then announced from the next header, so the first announcing header is frame ``N``-16 at the latest. An ``ACCEPT`` in the tick cycle that starts frame ``N``-16 is late. If the target has become unusable since the confirm, the handshake abandons ``N`` instead.
- In ``CONFIRMED``, once ``N`` minus the next header frame drops below 16, ``N`` is abandoned: ``CANCEL(N)`` is sent as soon as the channel is free, the handshake returns to ``IDLE`` and the request is put back unless a newer one waits. The new ``N`` follows from the usual start rule.
- ``REJECT(N)`` from the modem for the confirmed ``N`` ends the switch without a retry and counts as a refused step.
- In ``ANNOUNCED``, the tick that starts frame ``N``-1 moves the handshake to ``SWITCHING`` and sets ``cur_profile`` to ``p`` in the next cycle, so the header of ``N`` is the first in the new profile and no longer announces.
- The tick that starts frame ``N`` moves ``SWITCHING`` to ``IDLE``. A waiting request is therefore confirmed from the cycle after that tick on, once the modem has taken the step and released its accepted switch. The model forbids a ``CONFIRM`` while the modem still holds one.
- Answers for any other ``N``, and any answer outside ``CONFIRMED``, are ignored.

The request slot holds one request and its source. A newer request replaces it, so the latest wins. A modem ``REQUEST`` for the profile already confirmed or announced is answered by that switch and clears the slot. A host force reaches the handshake in the cycle of its ``PROFILE_FORCE`` bus write, which is the cycle after its 32nd data bit and the one in which the interface has it meet other requests. When a modem ``REQUEST`` and a host force arrive in one cycle, the force takes the slot and the request waits in a second, deferred slot. It enters the request slot when the force is taken, and it is dropped when it names the profile the force has just confirmed or when a newer request arrives.

Words out are one at a time, in the order ``CANCEL``, ``REJECT``, ``CONFIRM``. The arguments are:

===========  ============================================================
Message      Arguments sent
===========  ============================================================
``CONFIRM``  byte 0 profile, bytes 1 to 4 ``N``
``CANCEL``   byte 0 zero, bytes 1 to 4 ``N``
``REJECT``   byte 0 the refused profile (as requested), bytes 1 to 4 zero
===========  ============================================================

``RDI`` is the inverse of the tracker's ``locked`` and ``LINK`` is the modem's last ``LINK`` report, both registered once.

Decisions taken here
~~~~~~~~~~~~~~~~~~~~

The specification left these open, and the model does not fix them.

- ``REJECT`` from the FPGA carries ``N`` = 0, because a refused request never had a switch frame.
- A ``REJECT`` from the modem is counted in ``STEPS`` [31:16] and raises the step-refused interrupt like our own refusals, so the host sees every step that did not happen.
- The deferred slot above implements the interface's rule for a request and a host force in one cycle. The model has a single slot.
- The masks of the far end reset to zero, so lists count as usable at the far end until a good header says otherwise.

Run-list protection
-------------------

Each list has a protection state. ``UNU`` bit ``p`` is set in every state but ``USABLE``, and also while the table reports list ``p`` invalid (during the checks after reset, for example).

============  =========================================================================  ======================================================
State         Entered by                                                                 Left for
============  =========================================================================  ======================================================
``USABLE``    reset, end of ``HOLD``                                                     ``CLOSING`` on unlock
``CLOSING``   unlock, failed check                                                       ``OPEN``, ``LOCKING`` on lock
``OPEN``      32 consecutive good far headers with ``UACK`` bit ``p``, ``p`` not in use  ``LOCKING`` on lock
``LOCKING``   lock                                                                       ``CHECKING`` once the write queue is empty
``CHECKING``  list check requested from the table                                        ``HOLD`` if valid, ``CLOSING`` if not
``HOLD``      passed check                                                               ``USABLE`` after 64 frame ticks, ``CLOSING`` on unlock
============  =========================================================================  ======================================================

A list is in use while it is our transmit profile, the target of our confirmed or announced switch, the far end's ``CUR`` or its announced ``NXT``, all taken from the last good far header. Writes are open for list ``p`` only in ``OPEN`` and while ``p`` is not in use. A ``RUN_ENTRY`` write to any other list is refused. It sets ``LIST_CHECK`` bit 31 and the table interrupt. Accepted entries wait in a queue of four, in order, because the mapper can hold the table port for up to 512 reads in one frame.

The other masks are:

- ``UACK`` bit ``p`` is set while the last good far header had ``UNU`` bit ``p``, our step into ``p`` is already refused in the previous cycle, and no switch of ours into ``p`` is confirmed or announced. Taking the refusal from the previous cycle keeps a switch started in the cycle the far mask arrived from being acknowledged.
- ``MISM`` bit ``p`` is set while a far CRC of list ``p`` has been received (``LCRC`` of a good header with ``LIDX`` = ``p``) and it differs from the local CRC.
- A step into ``p`` is allowed while ``p`` exists, is ``USABLE`` and valid here, and neither end reports it in ``UNU`` or ``MISM``.

We open a list only after 32 consecutive good far headers with its ``UACK`` bit, where the specification asks for one. A header that arrives just after an unlock can still carry the acknowledge of the previous unlock, sent before the far end saw the list usable again, and the far end may have started a switch into it in between. 32 frames (4 ms) cover the 3 ms of the far report's age.

Registers
---------

The register map is the interface's. The fields are produced as follows.

================================  ================================================================================================================================================================================================================================================================================================================================================================================================
Register                          Source
================================  ================================================================================================================================================================================================================================================================================================================================================================================================
``VERSION``                       [7:0] is ``PROFILE_COUNT``
``DOMAIN_RESET``                  the register drives the clock and reset unit directly, bit 0 resets the bank itself and so clears
``INT_STATUS``                    [0] any ``alarm_change`` or ``service_fault`` pulse, or the circuit alarm event input, [1] step taken, [2] step refused (our refusal or the modem's ``REJECT``), [3] refused list write or failed list check, [4] change of ``LIST_STATE`` [29:20], [5] change of ``link_down`` or the modem's link report, [6] loss-of-frame event input, [7] queue drop event input, [8] MDIO transaction done
``CIRCUIT_EVENT``                 set by the framer bank's ``alarm_change`` [15:0] and ``service_fault`` [31:16] pulses
``SYSTEM_STATUS``                 PLL locks through a two-stage synchronizer, the modem link's ``clock_lost``, the queue unit's ``rings_ready``
``SECONDS``                       a 75,000,000-cycle prescaler from the ``core_clk`` reset, which also gives ``second_tick``
``PROFILE_STATUS``                [3:0] ``cur_profile``, [7:4] ``NXT`` as sent, [8] ``ANN``, [9] ``CONFIRMED``, [15:12] far ``CUR`` of the last good header, [31:16] ``SW``
``PROFILE_BYTES``                 ``P`` of each profile from the table, at 0x0040 + ``p``
``PROFILE_FORCE``                 [3:0] last profile written, [8] reads 1 while the force waits in the request slot
``FRAME_COUNT``                   the mapper's ``frame_count`` (the frame that the next tick starts)
``STEPS``                         16-bit counters in the handshake, wrapping
``LIST_CONTROL``                  [3:0] last list written, bits 8 and 9 act in the cycle after the write and read 0
``LIST_STATE``                    [9:0] ``UNU``, [19:10] open for writing, [29:20] ``MISM`` here or in the last far header
``LIST_CHECK``                    [9:0] the table's list valid, [25:16] in use, [31] set by a refused write or failed check, cleared by a passed check
``LIST_CRC``                      [15:0] the table's CRC, [31:16] last far ``LCRC`` for the list
``RUN_ENTRY``                     reads from the host copy of the lists, writes through the protection
``CIRCUIT_CONFIG``                reset 0x5, read as written. A mode change starts the mode hold
``CIRCUIT_STATUS``                the listed fields of ``circuit_status``, with bits 5 to 7 masked to 0, and bit 11 from the mode hold
``CIRCUIT_EGRESS``                ``egress_status`` of the framer bank
``PCP_MAP``, ``DSCP_MAP``         registers of 24 bits, driven to the MACs as ``pcp_map[23:0]`` and ``dscp_map[191:0]`` (``DSCP_MAP`` ``i`` in bits 24 ``i`` + 23 to 24 ``i``)
``CLASS_THRESHOLD``               writes outside 1 to 32 are ignored
``MDIO_COMMAND``                  fields held for the MDIO master's command port, bit 31 from the write to the end of the transaction
``MDIO_STATUS``                   the master's ``read_data`` and ``busy``
``PHY_CONTROL``                   ``phy_reset_n`` [``k``] is low while the ``core_clk`` reset or bit ``k`` is set
``QUEUE_STATUS``, ``QUEUE_USED``  the queue unit's ``total_slots``, ``rings_ready`` and ``ring_used`` inputs
Counters                          the counter bank, 0x0200 to 0x03FF
================================  ================================================================================================================================================================================================================================================================================================================================================================================================

``LIST_CHECK`` reads 0x00010000 after reset, because list 0 is in use and no list has been checked yet. Once the table's checks are done it reads 0x000100FF with eight profiles (0x000103FF with ten), which is the interface's reset value.

Counter bank
------------

The counters are two DP16KD of 512 x 36: the live RAM holds each counter's 32-bit value and a 3-bit epoch, the copy RAM its read copy. Increments arrive on seven channel streams and go through a pipelined read-modify-write of one operation a cycle, with a bypass of the three results not yet in the RAM. A ``SNAPSHOT`` only advances the epoch. A counter with an older epoch has not moved since, so its live value is its copy, and its next increment or a background sweep of all 512 counters moves the old value into the copy RAM. A host read takes the slot ahead of the sweep and the increments, so it is answered in a fixed number of cycles. The note Host counter bank gives the pipeline, the exact ``SNAPSHOT`` and read rules, the longest copy time, the hold-off of increments and the outcome of every collision, with the event collector, the merge and the wiring of the seven channels.

This replaces the 169 counter inputs, their widening from 16 bits and the flip-flop copies with their 240-to-1 read mux. No unit keeps a 32-bit counter any more.

Mode hold
---------

A mode change holds the circuit out of its recovery loop for 25 frame ticks, 3.000 to 3.125 ms, with ``CIRCUIT_STATUS`` bit 11 set. A 5-bit count of frame ticks per circuit times it, and the enable toward the recovery channel is bit 0 of ``CIRCUIT_CONFIG`` while the count is 0. The note Host counter bank gives the exact rule.

``RUN_ENTRY`` reads come from ``list_shadow``, a copy of the lists in the host's block RAM. It loads the same defaults as the table at reset and takes every entry that the table takes. The profile table has no host read port, and the copy stands in for one.

SPI timing
----------

SCK, CS_n and MOSI pass a three-flop synchronizer. A rising edge of SCK is detected in the first cycle in which the synchronized SCK is high after a low, while CS_n is low. That cycle begins 27 to 40 ns after the pin edge, and MISO, a register, changes at its end, 40 to 53 ns after the pin edge.

=================================  ========================================================================================
Event (rising edges counted 1 up)  Action
=================================  ========================================================================================
edge 16                            command taken, a read issues the register read of ``A`` in the next cycle
edges 17 to 24                     turnaround, MISO is 0
edge 24 + 32 ``k``                 bit 31 of word ``k`` is launched, the read of ``A`` + ``k`` + 1 issues in the next cycle
other edges of a read              the next bit is launched
edge 16 + 32 ``k`` of a write      word ``k`` is written to ``A`` + ``k`` in the next cycle
=================================  ========================================================================================

The register bank answers every read five cycles after it issues. Registers are taken in the first cycle after the issue, list entries in the second and counters, from the counter bank, in the fourth, and each word is read 32 SCK periods before its first bit is needed. A ``SNAPSHOT`` write and a read issued in the same cycle give the new copy. The SPI slave never issues the two in one cycle. MISO is driven only while the synchronized CS_n is low, and the top level also releases the pin from CS_n directly. With the master sampling on its next rising edge, a 10 MHz SCK leaves 47 to 60 ns for the output path.

Reset
-----

Everything in the host unit is reset by the ``core_clk`` reset, including the SPI state, so a transaction in flight is lost and a write cut short is discarded. The handshake returns to ``IDLE`` in profile 0 with every request dropped, the lists return to ``USABLE`` and the host copy reloads the defaults. ``DOMAIN_RESET`` bit 0 leads to the same reset through the clock and reset unit.

Out-of-context results
----------------------

``flow/ooc_host.sh`` lints the unit with eight and ten profiles and the two counter stream parts, then synthesizes and places each unit alone on the LFE5U-85F CABGA381 at 100 MHz. The results on grade 8, seed 1:

=====================  =====  =====  ======  ==========
Unit                   LUT4   FF     DP16KD  fmax (MHz)
=====================  =====  =====  ======  ==========
``profile_handshake``  1,162  594    0       138.3
``spi_slave``          355    165    0       227.0
``register_bank``      3,187  1,419  2       124.6
``host_unit``          4,977  2,191  6       111.4
=====================  =====  =====  ======  ==========

The budget for the host bus, counters and handshake is 2,600 LUTs and four block RAMs. The unit takes 4,977 LUT4 and six block RAMs, four for the list copy and two for the counters. Of the register bank, the counter bank takes about 210 LUT4, the read mux of the 80 per-circuit registers about 1,000 and the mux of the other registers about 780.
