Host counter bank
=================

The counters of the register map (0x0200 to 0x03FF) live in the host unit's register bank, in two block RAMs of 512 words. The live RAM holds, for every counter number ``n`` (address - 0x0200), its 32-bit value and a 3-bit epoch. The copy RAM holds the 32-bit read copy. The units never keep a 32-bit counter. They send increments on the counter streams of the seven channels, and the bank adds them in a pipelined read-modify-write.

A ``SNAPSHOT`` is never a copy cycle. It advances a 3-bit epoch register instead. A counter whose stored epoch differs from the current epoch has not been incremented since the last ``SNAPSHOT``, so its live value is also its copy. The copy RAM is brought up to date later, by the counter's next increment or by a background sweep over all 512 counters, and a read gives the right copy whether the sweep has passed or not.

Pipeline
--------

The bank has one slot a cycle. A host read of a counter takes it first, then the sweep and the increments share it, and the increments of the seven channels are served in round robin.

=====  ==============================================================================
Cycle  Step
=====  ==============================================================================
t      slot granted, ``count_ready`` high for the chosen channel, operation registered
t + 1  both RAMs addressed with the counter number
t + 2  RAM words out
t + 3  bypass, epoch compare, add, read select
t + 4  result written to both RAMs, read word to the register bank
=====  ==============================================================================

An operation in cycle ``t`` carries the epoch of that cycle. An increment or a sweep visit whose counter has an older epoch writes the counter's old value into the copy RAM, and every increment and visit writes the value and the operation's epoch back into the live RAM. The RAM word read for an operation misses the results of the three operations granted just before it, the oldest because it is written in the same cycle the RAM is read. These three results are held in the pipeline and the newest one for the same counter replaces the RAM word, so increments of one counter in consecutive cycles, from any channels, are all counted.

After the ``core_clk`` reset the bank clears both RAMs in 512 cycles. Meanwhile every ``count_ready`` is low and every counter read returns 0, which is the counters' reset value.

SNAPSHOT and read rules
-----------------------

These rules use the cycles of the interface note: a write takes effect in the cycle after its 32nd data bit, and a read of ``A`` + ``k`` is issued in the cycle after bit 31 of word ``k`` - 1 is launched (after the 16th SCK edge for ``k`` = 0).

- An increment is counted when it is taken, in the cycle where its channel's ``count_valid`` and ``count_ready`` are both high. That is the interface's counter event.
- A ``SNAPSHOT`` that takes effect in cycle ``w`` loads, for every counter, the sum modulo 2^32 of the amounts taken in cycles up to and including ``w`` since the ``core_clk`` reset. An increment taken in ``w`` + 1 or later is only in a later copy.
- A read of a counter issued in cycle ``r`` returns the copy of the last ``SNAPSHOT`` with ``w`` <= ``r``, or 0 when there has been none since the reset. A read issued in the ``SNAPSHOT``'s own cycle therefore returns the new copy, as the interface requires. The SPI slave never issues a read and a write in one cycle.
- Every register read, counters included, is answered on the register bus in cycle ``r`` + 5 exactly. A counter read never waits for increments or for the sweep, because it takes the slot in the cycle it is issued.

The DR-2 limit is met with room to spare. At 10 MHz with the slowest SCK phase, the first word of a read is needed in the cycle that detects edge 24, at least 8 SCK periods less one cycle of detection uncertainty after the cycle that detected edge 16, which is 59 cycles. The word is in the SPI slave 7 cycles after edge 16 was detected: one to issue the read, five to answer it and one to load it. Every later word is read 32 SCK periods before it is needed.

For a unit that uses the event collector, a pulse in cycle ``x`` is taken in ``x`` + 1 at the earliest, so a pulse in the ``SNAPSHOT`` cycle is in the next copy.

Sweep and the longest copy time
-------------------------------

A ``SNAPSHOT`` sets the sweep to visit 512 counters, from wherever its pointer stands, in counter-number order with wrap. A visit takes the slot when no read wants it and, while increments are waiting, only in every other cycle, so increments keep at least half the slots and the sweep can never be starved.

- With no increments offered the sweep takes 512 cycles, plus one for each counter read that falls in it.
- Under the heaviest increment load it takes 1,024 cycles plus one per read. Reads come at most once per 32 SCK periods (240 cycles at 10 MHz), so the longest copy time is 1,029 cycles (13.7 us).

A ``SNAPSHOT`` during a sweep takes effect at once with the rules above. It sets the sweep to 512 visits again from the current pointer, so the sweep ends 512 visits after the last ``SNAPSHOT`` and every counter is visited at least once in any 1,029 cycles while it runs. Counters the sweep has already passed look stale again under the new epoch, which is correct because they have not moved since the visit.

The epoch is three bits wide. The rules hold as long as fewer than eight ``SNAPSHOT`` writes fall between two visits of one counter (an eighth would bring the epoch back to the counter's stored value). Two ``SNAPSHOT`` writes are at least 48 SCK periods apart, 360 cycles at 10 MHz, so at most three fall in 1,029 cycles. Eight would need them less than 147 cycles apart, an SCK above 24 MHz, which the pin synchronizer cannot follow anyway.

Requests that meet
------------------

==================================================  ================================================================
Requests                                            Outcome
==================================================  ================================================================
increment taken in the ``SNAPSHOT`` cycle           in the new copy
increment taken in the cycle after ``SNAPSHOT``     not in the new copy, in the next one
increments of one counter in consecutive cycles     all counted, through the bypass
host counter read and an offered increment          the read takes the slot, the increment waits with ``count_ready`` low
host counter read and a sweep visit                 the read takes the slot, the visit follows. The read returns the same word before or after the visit
sweep visit and an offered increment                the two alternate while both wait
``SNAPSHOT`` during a sweep                         taken at once, the sweep restarts its count of 512 visits
increments during the clear after reset             held with ``count_ready`` low for 512 cycles
counter read during the clear after reset           returns 0
increment of a counter number with no name          counted and readable, like any other
==================================================  ================================================================

Counter streams and their parts
-------------------------------

Each of the seven channels is one stream of the interface (``count_valid``, ``count_ready``, ``count_index[8:0]``, ``count_amount[15:0]``). ``count_ready`` is combinational from the valids and the register bus read of that cycle, and never depends on the index or the amount. A unit must not make ``count_valid`` depend on ``count_ready``.

A channel that gets the slot every cycle gets one increment a cycle. Seven channels in contention get one increment each in seven granted cycles, and during a sweep the granted cycles are every other one, so a waiting channel is served within 14 cycles plus one per host read.

``event_collector`` (parameters ``N``, ``INDEX`` with the counter number of input ``i`` in bits 9 ``i`` + 8 to 9 ``i``, and ``COUNT_BITS``, 5 by default) turns single-cycle pulses into increments. Every input has a saturating count of ``COUNT_BITS`` bits of the events it has gathered. The collector scans one input per cycle while its output register is free and offers the scanned input's whole count as the increment amount, so events that arrive while the input waits for its turn are added up and never merged. A pulse in the cycle its input's count is taken starts the next count. A count that reaches 2^``COUNT_BITS`` - 1 stops there, and Collector counts below shows that no input comes near it.

``counter_merge`` (parameter ``N``) joins ``N`` streams into one with a registered output. The first valid input after the last one served wins, so each input is served within ``N`` offers taken at the output.

Wiring of the circuit core
--------------------------

====  ==========================================================  =====================================================================
Ch.   Sources                                                     Counters
====  ==========================================================  =====================================================================
0     recovery channel, one collector of 21 inputs                 slips (8 ``c``), 0x100 to 0x104
1     demapper and mapper (collector of 38), link control          8 ``c`` + 1, 8 ``c`` + 2, 0x105 to 0x112
      (collector of 2), link receiver and transmitter streams,
      merged in round robin
2     framer bank stream                                           8 ``c`` + 3 to 8 ``c`` + 7
3-6   circuit core ports toward the Ethernet core                  MAC receivers 0 and 1, MAC transmitters, queue unit
====  ==========================================================  =====================================================================

The frame collector's stream reaches the merge through a register slice, because the collector is placed by the demapper and the merge by the modem link, and the merge's grant would otherwise reach the collector's counts across the die in one cycle. The demapper's per-circuit ``container_error`` and ``fill_event`` pulses are 32 inputs of the frame collector. The link receiver (0x106, 0x107, 0x10B, 0x10E, 0x10F) and transmitter (0x112) send their own reports, which are two more inputs of the merge.

The recovery channel, demapper, mapper and link control keep their 16-bit counters. Each such counter steps by at most one a cycle, so its least significant bit toggles on every event and one flip-flop per counter turns the toggle into a pulse for a collector. Nothing else reads the upper 15 bits, and synthesis removes them: the synthesized circuit core keeps bit 0 alone of each of the 28 counters.

Collector counts
~~~~~~~~~~~~~~~~

A collector's input waits for its turn in the scan and then for its channel. The first rate argument took the scan alone, and with one flag per input several control-word events of a burst could merge into one count. The largest count that an input can gather is its event rate times the time between two offers of that input:

- Channel 0 gets an increment taken at least every 15 cycles (14, and one for a host read). The recovery collector scans 21 inputs, so each input is offered at least every 21 x 15 = 315 cycles. Its inputs pulse at most once per landing pass or tracked frame, and frames are at least 195 cycles apart, so an input holds at most 3 events.
- On channel 1 the merge serves each of its four streams at least once in four increments, so a collector there is offered at least every 4 x 15 = 60 cycles. The frame collector scans 38 inputs, one offer every 38 x 60 = 2,280 cycles, against at most one event per 195-cycle frame, which is at most 13 events.
- The control-word collector scans two inputs and offers each at least every 2 x 60 = 120 cycles. A control word takes three columns (120 ns, 9 cycles) and the receive crossing moves it by up to one cycle, so bad control words are counted at most once per 8 cycles, at most 16 events. Repeats come once per 600 cycles.

The largest count is therefore 16, against 31 for the default ``COUNT_BITS`` of 5. Bad words at twice that rate would still stay below the limit, at 30. The two control-word counters keep a collector of their own, so that their wait does not grow with the 38 inputs of the frame collector.

The counter bank testbench (``collectors``) places the three collectors, the merge, the slice between the frame collector and the merge, and the register slices in front of channels 0 and 1, as the circuit core does. Every landing and frame input pulses together once per 195 cycles, the bad-word input once per 8 cycles and the repeat input once per 600 cycles, for 40,000 cycles. Meanwhile the link's report streams and channels 2 to 6 offer an increment in every cycle, SNAPSHOT sweeps run nearly all the time and the host reads counters between them.

==================================  ===================  ===================
Figure                              One flag per input   Count per input
==================================  ===================  ===================
bad control words counted           665 of 5,000         5,000 of 5,000
landing events counted, per input   139 or 140 of 206    206 of 206
frame events counted, per input     20 of 205            205 of 205
largest count held                  1 (a flag)           2, 11 and 14
==================================  ===================  ===================

The largest counts are those of the landing, frame and control-word collectors, within the bounds above. Every other counter of the bank also read back its copy. The planted fault ``amount_of_one``, which sends every offer as an increment of one, makes this test fail.

The counts cost logic. Out of context on grade 8 (seed 1, 100 MHz), the collectors of 2, 21 and 38 inputs take 45, 279 and 380 LUT4 against 7, 149 and 175 with flags, 373 LUT4 more in all, and reach 295.2, 140.5 and 129.5 MHz. A ``COUNT_BITS`` of 2 for the recovery collector and 4 for the frame collector would still cover their bounds.

Mode hold
---------

A write to ``CIRCUIT_CONFIG`` that changes bit 1 (mode) starts the circuit's mode hold, and restarts it if it is running. The mode goes to the recovery channel and the framers in the cycle after the write. From that cycle the circuit's enable toward the recovery channel is low and ``CIRCUIT_STATUS`` bit 11 reads 1, until the 25th frame tick after the write. Both return in the cycle after that tick, the enable to bit 0 of ``CIRCUIT_CONFIG`` as last written. A tick in the write's own cycle is not counted. With frame ticks 9,375 cycles apart, the hold lasts 225,001 to 234,375 cycles (3.000 to 3.125 ms). ``CIRCUIT_CONFIG`` reads the bits as the host wrote them, and a mode change raises no interrupt.

We start the hold on every mode change, also for a circuit whose enable bit is 0. A loop that is enabled earlier than 3 ms after its mode changed winds up to several hundred ppm, and the host may write the new mode and the enable in two writes a few microseconds apart. The interface names only the enabled case.

Decisions taken here
--------------------

- The copy and the reads follow the taken increment, not the unit's event. The interface's "counter event" is read as an increment taken by the bank.
- Frame ticks rather than cycles time the hold, which needs a 5-bit counter per circuit instead of an 18-bit one. The hold is therefore 3 ms to 3.125 ms rather than exactly 3 ms.
- ``CIRCUIT_STATUS`` bit 10 (egress alarm) is set while the egress monitor reports LOS, loss of frame, AIS or RAI (``egress_status`` bits 0 to 3).
- ``INT_STATUS`` bit 0 is set by any ``alarm_change`` or ``service_fault`` pulse of the framer bank. ``CIRCUIT_EVENT`` keeps the circuit and the kind.
- ``MDIO_COMMAND`` bit 31 stays set from the write until ``busy`` falls after the command was issued, and ``INT_STATUS`` bit 8 is set in that cycle. The command is issued as a one-cycle ``command_valid`` once ``busy`` is low. A write to ``MDIO_COMMAND`` while bit 31 reads 1 is ignored. The MDIO master must raise ``busy`` in the cycle after ``command_valid``.
- ``SYSTEM_STATUS`` bits 0 and 1 come from the PLL lock outputs through a two-stage synchronizer, which is the only new crossing. It carries quasi-static levels, so its bound is two ``core_clk`` cycles of latency.
- ``second_tick`` is high for one cycle when ``SECONDS`` increments, every 75,000,000 cycles from the ``core_clk`` reset.
