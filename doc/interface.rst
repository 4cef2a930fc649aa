Downpour TDM interface
======================

This note gives what is seen at the device's pins and registers. It is meant to be complete enough to verify from. Where two requests can meet on one address or resource, the outcome is stated, or the order is stated to be free.

Pins
----

The pin and bank plan is held in ``constraints/downpour.lpf``, which gives every pin its site, I/O standard and bank voltage, and every clock its frequency. ``flow/pincheck.py`` checks the plan against the package data of the Trellis database. The interfaces are:

=====================  =====  ===========  ========================  ===============================================
Interface              Pins   Standard     Banks                     Notes
=====================  =====  ===========  ========================  ===============================================
Line ports 0 to 15     64     LVCMOS33     0, 1, 2, 3 (top, right)   RCLK and RDATA in, TCLK and TDATA out
SDRAM                  57     LVCMOS33     1, 2 (top right)          32-bit SDR, clock from the shifted PLL output
RGMII PHY 0 and 1      26     LVCMOS25     6, 7 (left)               12 signals and a reset each
MDC, MDIO              2      LVCMOS25     6 (left)                  shared by both PHYs
Modem link transmit    10     LVDS         6 (left)                  four data pairs and the forwarded clock
Modem link receive     10     LVDS         7 (left)                  forwarded clock on a PCLK pair
SPI host               4      LVCMOS33     8 (bottom)                SCK, CS_n, MOSI, MISO
Interrupt, reset       2      LVCMOS33     8 (bottom)                ``int_n`` open-drain style, ``reset_n``
Reference clock        2      LVCMOS25     6, 7 (left)               25 MHz from one oscillator, one pin per PLL
=====================  =====  ===========  ========================  ===============================================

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

=========  ===================  ======  ============  ==========================================================
Address    Name                 Access  Reset         Fields
=========  ===================  ======  ============  ==========================================================
0x0000     ``ID``               RO      0x444E5054    device identifier
0x0001     ``VERSION``          RO      0x00010008    [31:16] version, [7:0] number of profiles (8 or 10)
0x0002     ``SCRATCH``          RW      0             free for the host
0x0003     ``DOMAIN_RESET``     RW      0             one bit per domain, 1 holds it in reset: [0] ``core_clk``, [1] ``mem_clk``, [2] ``eth_tx_clk``, [3] ``eth0_rx_clk``, [4] ``eth1_rx_clk``, [5] ``mdm_tx``, [6] ``mdm_rx``
0x0004     ``INT_STATUS``       W1C     0             [0] circuit alarm change, [1] step taken, [2] step refused, [3] table error, [4] list mismatch change, [5] link state change, [6] loss of frame, [7] queue drop, [8] MDIO transaction done
0x0005     ``INT_ENABLE``       RW      0             same bits, 1 drives ``int_n`` low while the status bit is set
0x0006     ``SNAPSHOT``         WO      0             writing 1 takes the value of every counter in that ``core_clk`` cycle as its read copy
0x0007     ``SECONDS``          RO      0             seconds since the ``core_clk`` reset
0x0008     ``CIRCUIT_EVENT``    W1C     0             [15:0] alarm status of circuit ``c`` changed, [31:16] service fault on circuit ``c``
0x0009     ``SYSTEM_STATUS``    RO      0             [0] PLL A locked, [1] PLL B locked, [2] modem receive clock lost, [3] SDRAM rings ready
=========  ===================  ======  ============  ==========================================================

Bit 0 of ``DOMAIN_RESET`` resets the register bank itself, so it clears by itself. Each bit's request is stretched to ten ``core_clk`` cycles, and the domain's reset synchronizer releases its reset three cycles of the domain's own clock after that, so bit 0 holds ``core_reset`` for 13 ``core_clk`` cycles.

Profiles and handshake
~~~~~~~~~~~~~~~~~~~~~~

=====================  ====================  ======  ==========  ======================================================
Address                Name                  Access  Reset       Fields
=====================  ====================  ======  ==========  ======================================================
0x0010                 ``PROFILE_STATUS``    RO      0           [3:0] profile of the frames from the next frame tick on, [7:4] next profile, [8] switch announced, [9] confirm outstanding, [15:12] receive profile (far end), [31:16] low 16 bits of the switch frame
0x0011                 ``PROFILE_FORCE``     RW      0           [3:0] profile, [8] go: set by the host, cleared when the request is taken
0x0012                 ``FRAME_COUNT``       RO      0           local frame counter ``FC``
0x0013                 ``STEPS``             RO      0           [15:0] steps taken, [31:16] steps refused
0x0040 + ``p``         ``PROFILE_BYTES``     RO      ladder      ``P`` of profile ``p``
=====================  ====================  ======  ==========  ======================================================

A step shows in ``PROFILE_STATUS`` [3:0] and ``STEPS`` [15:0] in the cycle after the tick that starts frame ``N`` - 1, which still goes out in the old profile, and in ``INT_STATUS`` bit 1 one cycle later.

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

Counters are 32 bits and wrap. They are held in block RAM in the host unit at addresses 0x0200 to 0x03FF, and the units send them increments. A unit's events are never merged. Each input of a collector keeps a count of its events while it waits, and the count goes to the counter bank as one increment. They are never cleared except by the ``core_clk`` reset, so the host takes differences. Each counter has a read copy that ``SNAPSHOT`` loads, and reads return the copy.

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

Every host request acts in one ``core_clk`` cycle, a write in the cycle given under SPI host interface and a read in the cycle it issues. The outcomes below are stated against those cycles. Where a row says that the order is free, a testbench must accept either outcome.

- A register read issued in cycle ``r`` returns the register as it stands in cycle ``r`` + 1, so it includes every update made by the hardware or by a write in cycle ``r`` or before. All fields of one word come from that cycle. The words of a burst are taken 32 SCK periods apart and are not one snapshot.
- A counter read returns the read copy, and a ``RUN_ENTRY`` read returns the host copy of the list (see the rows below).
- The SPI slave never issues a read and a write in one cycle, and two writes are at least 32 SCK periods apart. A write cut by a ``core_clk`` reset is lost, and no access is taken during that reset.

Registers and interrupts
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Event and W1C of the same ``INT_STATUS`` bit in one cycle
     - The bit stays set.
   * - Pulse and W1C of the same ``CIRCUIT_EVENT`` bit in one cycle
     - The bit stays set. The pulse also sets ``INT_STATUS`` bit 0, and a W1C of either register leaves the other as it is.
   * - ``INT_ENABLE`` bit set and the event of its status bit, in either order
     - ``int_n`` goes low in cycle max(``w``, ``e``) + 2, where ``w`` is the cycle of the write and ``e`` the cycle of the event, and stays low while both bits are set. An event is therefore never lost by enabling it late.
   * - ``INT_ENABLE`` bit cleared and the event of its status bit
     - With the bit enabled before, an event in cycle ``e`` < ``w`` drives ``int_n`` low in cycles ``e`` + 2 to ``w`` + 1. An event in cycle ``w`` or later only sets its status bit.

Counters
~~~~~~~~

A counter event is an increment taken by the counter bank, at least one cycle after the unit's own pulse.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``SNAPSHOT`` and a counter event in one cycle
     - The event is included in the new copy. An event one cycle later is only in the next copy.
   * - ``SNAPSHOT`` and a read of a counter copy issued in one cycle
     - The read returns the new copy. The SPI slave never issues the two in one cycle, so this is seen only inside the unit.
   * - ``SNAPSHOT`` while a counter read is in flight
     - The read returns the copy of its issue cycle, which is the one before the ``SNAPSHOT``.
   * - Counter read and increments of the same counter
     - The order is free. The read returns the copy, which no increment changes, and it is answered 5 cycles after it issues whatever the increment load.
   * - Counter read and the sweep that follows a ``SNAPSHOT``
     - The order is free. The read returns the same copy before and after the sweep visits the counter.
   * - ``SNAPSHOT`` during the sweep of an earlier one
     - It is taken at once, and the sweep restarts its 512 visits from where it stands.
   * - Counter read or ``SNAPSHOT`` in the 512 cycles after the ``core_clk`` reset
     - Reads return 0 and increments wait until the bank has cleared, so a ``SNAPSHOT`` then gives copies of 0.

Profile handshake
~~~~~~~~~~~~~~~~~

A request is a modem ``REQUEST`` or a host force (``PROFILE_FORCE`` with bit 8 set). One request slot holds the latest request.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Modem ``REQUEST`` and host force in one cycle
     - The force takes the slot, and the modem request waits behind it. The request is served after the forced step, unless it names the profile that the force confirmed or a newer request arrives first. It is then dropped.
   * - A new request in the cycle in which a waiting request is served
     - The waiting request is served first, and the new one takes the slot.
   * - Any request while a switch is confirmed, announced or being taken
     - It waits until the tick that starts frame ``N``, and the latest request wins.
   * - Two host forces before the first is taken
     - The latest profile is used. ``PROFILE_FORCE`` bit 8 stays set until it is taken.
   * - ``PROFILE_FORCE`` write with bit 8 clear while a force waits
     - The waiting force keeps its profile, and bits 3:0 read the value written last.
   * - Modem ``REQUEST`` for the profile already confirmed or announced
     - It is answered by that switch. Because it is the latest request, a host force waiting in the slot is dropped, with no count and no interrupt.
   * - Host force into the profile already confirmed or announced
     - It waits and is dropped after the step, because the profile is then in use. Nothing is counted and no interrupt is raised.
   * - Request for the profile in use
     - Dropped without an answer, a count or an interrupt.
   * - Request while the modem reports its link down, while a word of ours is unacknowledged, or while a ``CANCEL`` or ``REJECT`` of ours waits
     - It waits until all of these have cleared.
   * - ``ACCEPT(N)`` and the tick that starts frame ``N`` - 16 in one cycle
     - The ``ACCEPT`` is late. The device sends ``CANCEL(N)`` and confirms a new ``N``.
   * - Unlock of list ``p`` while a step into ``p`` is confirmed
     - An ``ACCEPT`` taken in the third cycle after the ``LIST_CONTROL`` write or later abandons ``N`` with ``CANCEL(N)``, and the request is put back, unless a newer one waits, and then refused. An ``ACCEPT`` taken earlier, or a switch already announced, goes ahead, and ``p`` opens only once neither end uses it.
   * - Step request into a list that is marked unusable here (``LIST_STATE`` bit ``p``)
     - Refused, with ``REJECT`` for a modem request, and the step-refused interrupt and a count in ``STEPS`` [31:16] for either source.
   * - Step request into another profile while a list is open or being written
     - Served as usual. Writes to the open list are taken during the countdown and after the step.

Run lists
~~~~~~~~~

Accepted ``RUN_ENTRY`` writes wait in a queue of four entries until the table port is free. The mapper reads the table on that port, at most 512 reads in a frame, and the list check uses the cycles that the mapper and the writes leave.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Host write to a list entry that is protected
     - Ignored, ``LIST_CHECK`` bit 31 set, table interrupt.
   * - Host write to a list entry while the far end has not acknowledged the list unusable
     - The list opens only after 32 consecutive good far headers carry its ``UACK`` bit, so the write is refused as above.
   * - Host write and a mapper read of the table in one cycle
     - The mapper has the port, and the entry waits in the queue. The host cannot fill the queue at 10 MHz, because at most three SPI words arrive during the mapper's 512 reads. The mapper never reads a list that is open for writing, because a list opens only while neither direction uses it.
   * - ``RUN_ENTRY`` read of an entry that still waits in the queue
     - The read returns the old entry, because the host copy takes an entry in the cycle the table does.
   * - Frame whose header fails and whose length matches a list that is open for writing
     - The demapper takes that list by the frame-length rule and demaps the frame with the list as it stands.
   * - Lock right after the last ``RUN_ENTRY`` write
     - The check starts once the queue is empty, so it covers every accepted entry.
   * - ``LIST_CONTROL`` with bits 8 and 9 both set
     - Taken as an unlock while the list is usable or in its 64-frame hold, and as a lock while it waits to open or is open. Ignored from a lock until its check ends.
   * - Unlock of a list that waits to open, is open or is being checked, or a lock of a list that is usable or in its hold
     - Ignored, with no flag.
   * - Lock of a list that waits to open
     - The list is checked and held for 64 frames as after a rewrite, without being opened.
   * - Both ends unlock the same list
     - Each end acknowledges the other's mark, so the list opens at both ends. Steps into it stay refused until both ends have locked it, both holds have ended and the two CRCs match.

Circuits
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Mode change in the cycle of a frame tick
     - That tick is not counted, so the hold ends at the 25th tick after the write.
   * - ``CIRCUIT_CONFIG`` write during the mode hold
     - A further mode change restarts the hold. Other bits are stored and reach the outputs in the next cycle, except the enable toward the recovery channel, which stays low until the hold ends.
   * - Landing pass and hold pass requests
     - The order is fixed by the specification's Filter engine section.

Ethernet
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``CLASS_THRESHOLD`` write while frames are admitted
     - A frame whose admission test falls in the second cycle after the write or later is tested against the new threshold, and an earlier one against the old. Frames already queued are kept even when the new threshold lies below the occupancy. A value outside 1 to 32 is ignored.
   * - Map or default class written while a frame is classified
     - As given under Ethernet above.
   * - ``MDIO_COMMAND`` write while bit 31 reads 1
     - Ignored whole, fields included, with no flag. This holds up to and including the cycle in which the master reports the end of the transaction, so the host must wait for bit 31 to read 0 or for ``INT_STATUS`` bit 8.
   * - ``MDIO_STATUS`` read as a transaction ends
     - The data and the busy bit change in one cycle, one cycle before bit 31 clears and ``INT_STATUS`` bit 8 is set. A host that waits for either reads the new data.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``DOMAIN_RESET`` bit set while its domain is already in reset
     - Nothing new happens. The domain leaves reset once every cause has ended: its bit with the stretch, the start-up reset, the ``core_clk`` reset for ``mem_clk``, PLL B lock for ``eth_tx_clk`` and the edge clock start for ``mdm_tx`` and ``mdm_rx``.
   * - Several ``DOMAIN_RESET`` bits in one write
     - Each domain is reset and released in its own clock, and the order of the releases is free. Bits 0 and 1 together act as bit 0 alone, because ``mem_clk`` is reset with ``core_clk``.
   * - ``DOMAIN_RESET`` bit 0 while other bits hold their domains in reset
     - The ``core_clk`` reset clears the whole register, so every held domain is released after the stretch. The host must set those bits again after the reset.
   * - ``DOMAIN_RESET`` write during a ``core_clk`` reset
     - Lost with every other access, so a second bit 0 cannot meet the first.
