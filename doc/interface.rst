Downpour TDM interface
======================

This note gives what is seen at the device's pins and registers. It is meant to be complete enough to verify from. Where two requests can meet on one address or resource, the outcome is stated, or the order is stated to be free.

Pins
----

The pin and bank plan is held in ``constraints/downpour.lpf``, which gives every pin its site, I/O standard and bank voltage, and every clock its frequency. ``flow/pincheck.py`` checks the plan against the package data of the Trellis database. The interfaces are:

=====================  =====  ===========  ====================  =======================================
Interface              Pins   Standard     Banks                 Notes
=====================  =====  ===========  ====================  =======================================
Line ports 0 to 15     64     LVCMOS33     0, 1, 2, 3 (top, right)  RCLK and RDATA in, TCLK and TDATA out
SDRAM                  57     LVCMOS33     1, 2 (top right)      32-bit SDR, clock from the shifted PLL output
RGMII PHY 0 and 1      26     LVCMOS25     6, 7 (left)           12 signals and a reset each
MDC, MDIO              2      LVCMOS25     6 (left)              shared by both PHYs
Modem link transmit    10     LVDS         6 (left)              four data pairs and the forwarded clock
Modem link receive     10     LVDS         7 (left)              forwarded clock on a PCLK pair
SPI host               4      LVCMOS33     8 (bottom)            SCK, CS_n, MOSI, MISO
Interrupt, reset       2      LVCMOS33     8 (bottom)            ``int_n`` open-drain style, ``reset_n``
Reference clock        1      LVCMOS25     6 (left)              25 MHz on a PCLK input
=====================  =====  ===========  ====================  =======================================

Line ports
~~~~~~~~~~

RCLK and RDATA are sampled as data in ``core_clk`` through three-flop synchronizers. The line interface chip must hold RDATA stable for at least 30 ns around the RCLK rising edge, which covers two ``core_clk`` periods and the synchronizer's uncertainty. TCLK is the most significant bit of the circuit's NCO, and TDATA changes on the TCLK falling edge, so the chip samples it on the rising edge. While a circuit sends AIS, TDATA is 1 and TCLK runs at the held frequency.

Modem link
~~~~~~~~~~

Each direction carries four lanes at 250 Mb/s (8b/10b) and a forwarded clock of 125 MHz, DDR, with the formats of the specification's Modem link section.

SPI host interface
------------------

The host is an SPI master in mode 0 (SCK idle low, data sampled on the rising edge) at up to 10 MHz, most significant bit first. A transaction starts when CS_n falls and ends when it rises. The first 16 bits are a command word: bit 15 is 1 for a read and 0 for a write, and bits 14:0 are the word address ``A``.

- A write follows with 32-bit data words. The first goes to ``A`` and each next one to the next address. A word cut short by CS_n rising is discarded.
- A read follows with one turnaround byte, during which MISO is 0, and then 32-bit words from ``A``, ``A`` + 1 and so on, for as long as SCK runs.

SCK, CS_n and MOSI pass a three-flop synchronizer in ``core_clk``. A rising edge of SCK is detected in the first cycle in which the synchronized SCK is high after a low, 27 to 40 ns after the pin edge, and MISO changes at the end of that cycle, 40 to 53 ns after the pin edge. With the master sampling on its next rising edge, a 10 MHz SCK leaves 47 to 60 ns for the output path. MISO is high impedance while CS_n is high.

A read of address ``A`` is issued in the cycle after the 16th SCK edge, and the read of ``A`` + ``k`` + 1 in the cycle after bit 31 of word ``k`` is launched, so every word is read from its ``core_clk`` copy 32 SCK periods before its first bit is needed and a read never waits on another clock domain. Word ``k`` of a write takes effect in the cycle after its 32nd data bit is received, and that is the cycle in which it meets other requests. CS_n must fall at least half an SCK period before the first SCK rising edge.

Register map
------------

Addresses are word addresses. Access is RO (read only), RW (read and write), W1C (write 1 to clear) or WO (write only, reads as 0). Writes to RO addresses and to unused addresses are ignored, and reads of unused addresses return 0. Every register field not listed reads as 0.

System
~~~~~~

=========  ================  ======  ============  ==========================================================
Address    Name              Access  Reset         Fields
=========  ================  ======  ============  ==========================================================
0x0000     ``ID``            RO      0x444E5054    device identifier
0x0001     ``VERSION``       RO      0x00010008    [31:16] version, [7:0] number of profiles (8 or 10)
0x0002     ``SCRATCH``       RW      0             free for the host
0x0003     ``DOMAIN_RESET``  RW      0             one bit per domain, 1 holds it in reset: [0] ``core_clk``, [1] ``mem_clk``, [2] ``eth_tx_clk``, [3] ``eth0_rx_clk``, [4] ``eth1_rx_clk``, [5] ``mdm_tx``, [6] ``mdm_rx``
0x0004     ``INT_STATUS``    W1C     0             [0] circuit alarm change, [1] step taken, [2] step refused, [3] table error, [4] list mismatch change, [5] link state change, [6] loss of frame, [7] queue drop, [8] MDIO transaction done
0x0005     ``INT_ENABLE``    RW      0             same bits, 1 drives ``int_n`` low while the status bit is set
0x0006     ``SNAPSHOT``      WO      0             writing 1 takes the value of every counter in that ``core_clk`` cycle as its read copy
0x0007     ``SECONDS``       RO      0             seconds since the ``core_clk`` reset
0x0008     ``CIRCUIT_EVENT`` W1C     0             [15:0] alarm status of circuit ``c`` changed, [31:16] service fault on circuit ``c``
0x0009     ``SYSTEM_STATUS`` RO      0             [0] PLL A locked, [1] PLL B locked, [2] modem receive clock lost, [3] SDRAM rings ready
=========  ================  ======  ============  ==========================================================

Bit 0 of ``DOMAIN_RESET`` resets the register bank itself, so it clears by itself. The reset pulse it gives is stretched to 16 cycles of the slowest affected clock.

Profiles and handshake
~~~~~~~~~~~~~~~~~~~~~~

=====================  ====================  ======  ==========  ======================================================
Address                Name                  Access  Reset       Fields
=====================  ====================  ======  ==========  ======================================================
0x0010                 ``PROFILE_STATUS``    RO      0           [3:0] transmit profile, [7:4] next profile, [8] switch announced, [9] confirm outstanding, [15:12] receive profile (far end), [31:16] low 16 bits of the switch frame
0x0011                 ``PROFILE_FORCE``     RW      0           [3:0] profile, [8] go: set by the host, cleared when the request is taken
0x0012                 ``FRAME_COUNT``       RO      0           local frame counter ``FC``
0x0013                 ``STEPS``             RO      0           [15:0] steps taken, [31:16] steps refused
0x0040 + ``p``         ``PROFILE_BYTES``     RO      ladder      ``P`` of profile ``p``
=====================  ====================  ======  ==========  ======================================================

Run lists
~~~~~~~~~

======================  ================  ======  ==========  =====================================================
Address                 Name              Access  Reset       Fields
======================  ================  ======  ==========  =====================================================
0x0020                  ``LIST_CONTROL``  RW      0           [3:0] list ``p``, [8] unlock request, [9] lock: check the list and lock it. Bits 8 and 9 clear when taken
0x0021                  ``LIST_STATE``    RO      0           [9:0] unusable here, [19:10] open for writing, [29:20] mismatch reported
0x0022                  ``LIST_CHECK``    RO      0x10000     [9:0] list valid (0x0FF once the reset checks of eight lists finish, 0x3FF with ten), [25:16] list active or pending in either direction, [31] last check failed
0x0028 + ``p``          ``LIST_CRC``      RO      defaults    [15:0] local CRC of list ``p``, [31:16] the far end's last reported CRC
0x4000 + 0x200 ``p``    ``RUN_ENTRY``     RW      default     18-bit entry ``e`` of list ``p`` at offset ``e`` (0 to 511)
  + ``e``
======================  ================  ======  ==========  =====================================================

A write to a ``RUN_ENTRY`` of a list that is not open for writing is ignored, sets ``LIST_CHECK`` bit 31 and raises the table interrupt.

Circuits
~~~~~~~~

=================  =====================  ======  =====  ===============================================================
Address            Name                   Access  Reset  Fields
=================  =====================  ======  =====  ===============================================================
0x0100 + ``c``     ``CIRCUIT_CONFIG``     RW      0x5    [0] enable, [1] mode (0 E1, 1 DS1), [2] CRC-4 multiframe for E1, ESF for DS1 (0 gives basic frame or SF)
0x0120 + ``c``     ``CIRCUIT_STATUS``     RO      0x103  line monitor [0] ingress LOS, [1] loss of frame, [2] AIS received, [3] RAI or yellow, [4] multiframe aligned; [8] sending AIS, [9] tracking gear, [10] egress alarm, [11] mode hold
0x0140 + ``c``     ``CIRCUIT_FREQ``       RO      E1     ``F`` of the circuit's NCO
0x0160 + ``c``     ``CIRCUIT_ERROR``      RO      0      ``e`` of the last pass (1/256 bit, signed)
0x0180 + ``c``     ``CIRCUIT_EGRESS``     RO      0x2    egress monitor [0] LOS, [1] loss of frame, [2] AIS, [3] RAI or yellow, [4] multiframe aligned
=================  =====================  ======  =====  ===============================================================

A write may change the mode of an enabled circuit. The device then holds the circuit out of its recovery loop for 3 ms from the change, as if it were disabled, so that the loop restarts from the new mode's rate, and ``CIRCUIT_STATUS`` bit 11 is set meanwhile. The recovery channel sees the circuit enabled again only after that time, whatever the host writes to bit 0 in between.

Counters
~~~~~~~~

Counters are 32 bits and wrap. They are held in block RAM in the host unit at addresses 0x0200 to 0x03FF, and the units send them increments. They are never cleared except by the ``core_clk`` reset, so the host takes differences. Each counter has a read copy that ``SNAPSHOT`` loads, and reads return the copy.

===================================  =============================================================
Address                              Counter
===================================  =============================================================
0x0200 + 8 ``c`` + 0                 slips of circuit ``c``
0x0200 + 8 ``c`` + 1                 container errors (a control byte without a two-copy majority, or a count code out of range)
0x0200 + 8 ``c`` + 2                 fill events (containers filled for missing frames)
0x0200 + 8 ``c`` + 3                 framing errors (FAS, Ft or FPS)
0x0200 + 8 ``c`` + 4                 CRC-4 or CRC-6 block errors
0x0200 + 8 ``c`` + 5                 far-end block errors (E-bits)
0x0200 + 8 ``c`` + 6                 line alarm seconds
0x0200 + 8 ``c`` + 7                 egress alarm seconds
0x0300                               loss-of-frame events
0x0301                               early frames
0x0302                               stale frames
0x0303                               outlying residuals
0x0304                               dropped landing requests
0x0305                               far-end restarts
0x0306                               lane realignments
0x0307                               lane deskew losses
0x0308                               header CRC errors
0x0309                               frame length mismatches
0x030A                               frames dropped (no profile matches)
0x030B                               8b/10b code errors
0x030C                               control words with CRC errors
0x030D                               control words repeated
0x030E                               8b/10b disparity errors
0x030F                               link framing errors (start or end set out of place)
0x0310                               late frames of the mapper
0x0311                               skipped frames of the mapper
0x0312                               link transmit underruns
0x0380 + 32 ``k`` + 0                good frames received on port ``k``
0x0380 + 32 ``k`` + 1                octets of good frames received (destination address to FCS)
0x0380 + 32 ``k`` + 2                FCS errors
0x0380 + 32 ``k`` + 3                runts (shorter than 64 bytes)
0x0380 + 32 ``k`` + 4                oversize frames (longer than 2,000 bytes)
0x0380 + 32 ``k`` + 5                frames with RX_ER asserted
0x0380 + 32 ``k`` + 6                frames sent on port ``k``
0x0380 + 32 ``k`` + 7                octets sent (destination address to FCS)
0x0380 + 32 ``k`` + 8 + ``c``        frames of class ``c`` refused by the receive FIFO
0x0380 + 32 ``k`` + 16 + ``c``       frames of class ``c`` refused at admission
0x0380 + 32 ``k`` + 24               frames for port ``k`` that arrived over the radio with a bad FCS
0x0380 + 32 ``k`` + 25               frames for port ``k`` dropped at its transmit FIFO (full, or an ``eth_tx_clk`` reset)
0x03C0 + ``c``                       queued frames of class ``c`` lost by a ``mem_clk`` reset, or read back with a damaged descriptor
0x03C8                               losses of GFP delineation
0x03C9                               core headers with a bad ``cHEC`` while in sync
0x03CA                               SDRAM completions and read frames for a slot that is not being written or read, dropped
===================================  =============================================================

Ethernet
~~~~~~~~

=========================  =====================  ======  ==============  =====================================================
Address                    Name                   Access  Reset           Fields
=========================  =====================  ======  ==============  =====================================================
0x0400 + ``k``             ``PORT_CONFIG``        RW      0               [2:0] default class of port ``k``
0x0402                     ``PCP_MAP``            RW      0x00FAC688      [3 ``p`` + 2 : 3 ``p``] class of VLAN PCP ``p``
0x0408 + ``i``             ``DSCP_MAP``           RW      0x00249249 x i  [3 ``j`` + 2 : 3 ``j``] class of DSCP 8 ``i`` + ``j``
0x0410 + ``c``             ``CLASS_THRESHOLD``    RW      16 + 2 ``c``    ``Q``\ :sub:`c` in MB, 1 to 32; class 7 resets to 32
0x0420                     ``MDIO_COMMAND``       RW      0               [15:0] write data, [20:16] register, [25:21] PHY address, [26] 1 write, 0 read, [31] go: set by the host, reads 1 until the transaction ends
0x0421                     ``MDIO_STATUS``        RO      0               [15:0] data of the last read, [16] busy
0x0422                     ``PHY_CONTROL``        RW      0               [0] hold PHY 0 in reset, [1] hold PHY 1 in reset
0x0423                     ``QUEUE_STATUS``       RO      0               [14:0] slots in use over all rings, [16] rings ready
0x0430 + ``c``             ``QUEUE_USED``         RO      0               [11:0] slots in use in ring ``c``
=========================  =====================  ======  ==============  =====================================================

The maps reset to the specification's default classification: PCP ``p`` gives class ``p`` and DSCP ``d`` gives class ``d`` / 8. A map or default class written while a frame is being classified applies from a later frame, and the frame in progress takes either the old or the new class. A PHY reset pin (``eth0_reset_n``, ``eth1_reset_n``) is low while the ``core_clk`` reset or its ``PHY_CONTROL`` bit is set.

Interrupts
----------

``int_n`` is low while any bit of ``INT_STATUS`` is set together with its ``INT_ENABLE`` bit. A status bit is set by its event and stays set until the host writes 1 to it.

Requests that meet
------------------

================================================  ==========================================================================
Requests                                          Outcome
================================================  ==========================================================================
Host write to a list entry that is protected      ignored, ``LIST_CHECK`` bit 31 set, table interrupt
Host write to a list entry while the far end      the list opens only after the far ``UACK``, so the write is refused as above
has not acknowledged it unusable
Modem ``REQUEST`` and host force in one cycle     the host force is taken, the modem request waits and is served after the step. The force's cycle is the one in which its write takes effect
Any request while a switch is announced           it waits until the switch has taken effect, and the latest request wins
Two host forces before the first is taken         the latest profile is used
``SNAPSHOT`` and a counter event in one cycle     the event is included in the copy
``SNAPSHOT`` and a read loading a counter copy    the read returns the new copy
in one cycle
Event and W1C of the same ``INT_STATUS`` bit      the bit stays set
in one cycle
Landing pass and hold pass requests               the order is fixed by the specification's Filter engine section
================================================  ==========================================================================
