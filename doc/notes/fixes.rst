Fixes to the link, the SDRAM controller and the event collectors
================================================================

Three faults were fixed in the RTL: the 8b/10b receiver kept a lane out of step after one bit error, the SDRAM controller took words from a write-data FIFO emptied by a ``core_clk`` reset alone, and the event collectors merged events that waited for their channel. The slips of the core bench around a core reset were found to be allowed. The derivations are in the design notes Modem link, SDRAM controller and interface, and Host counter bank, and the text below is for the specification and the review table.

Specification and interface text
--------------------------------

Modem link, after "Every lane keeps its own running disparity":

    The receiver takes the running disparity after each 6b and 4b sub-block from the sub-block when it is unbalanced or is 000111, 111000, 0011 or 1100, and keeps it otherwise. One inverted bit on a lane then gives one or two symbols with a code or disparity error on that lane, the second no later than the next symbol with a sub-block that sets the disparity.

Resets, ``core_clk`` row, after "because bursts still in the controller would otherwise complete into a queue table that no longer knows them":

    The SDRAM controller does not rely on this. When the queue unit's crossings hold for a ``core_clk`` reset while ``mem_clk`` runs, the controller drops every write it holds, sends the bursts of a write whose row is already open with every beat masked, posts no completion for any of them and takes no word from the write-data FIFO.

Interface note, Counters, after "the units send them increments":

    A unit's events are never merged. Each input of a collector keeps a count of its events while it waits, and the count goes to the counter bank as one increment.

Resets, ``core_clk`` row, after "Local circuits send AIS until the tracker anchors and re-centers":

    That AIS lasts about 2.8 ms, which is shorter than the DS1 AIS rule of two 3,088-bit windows (4 ms). DS1 equipment after a reset image may therefore miss the AIS and see the return at the re-centered position, within about a bit of the old one, as a slip. E1 equipment declares AIS after two 512-bit windows and realigns.

Slips of the core bench at a core reset
---------------------------------------

In the core bench case ``far_reset`` image A resets its ``core_clk`` at 12.0 ms. Each of the six DS1 sinks of the B-to-A direction (circuits 10 to 15, at image A's outputs) counted one slip between 14.843 and 14.847 ms, and no other sink counted any. The recovery channels of both images counted no slip. At the reset image A's recovery channel restarts with every circuit in AIS, anchors on image B's frames, re-centers every buffer at its target and removes AIS one landing pass later, about 2.8 ms after the reset. The E1 sinks declare AIS after 1,024 ones and hunt afresh. The DS1 sinks need 6,176 ones, so they are still resynchronizing within 256 bits of their old position when the data returns, and they take the re-centered stream, whose delay differs from the old one by less than a microsecond (a DS1 bit is 0.65 us), as a slip.

This is the re-center that the specification gives for a ``core_clk`` reset (Resets, and Filter engine, Link loss and return), not a fault. The core bench now counts every sink's slips, armed or not, and expects exactly one on each DS1 circuit toward an image per core reset of that image, within 5 ms of the reset, and none anywhere else. The case ``short`` has no core reset and shows no slip on any of its 32 sinks.

Design review rows
------------------

These rows replace or add to the table of the design review. The identifiers of new rows are proposals.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - A ``core_clk`` reset alone during SDRAM traffic. The controller finishes its bursts into the restarted queue manager, a stale read's last word is taken as a release (``used`` goes from 0 to 4,095 and the prefetch credit never opens again), and a stale completion moves ``commit`` past ``write``. Ethernet output stops until a ``mem_clk`` reset. The controller also took words of the emptied write-data FIFO for the writes it held, and later writes lost their words to them.
     - high
     - A ``core_clk`` reset also resets ``mem_clk`` (specification, Resets). The queue unit drops a release or completion for a slot that is not being read or written. The controller sees the reset by ``rdata_space`` = 0 or by a write beat that finds no word, drops every write it holds, masks the beats of a write whose row is open, posts no completion for them and takes a word only while ``wdata_valid`` is high (note SDRAM controller and interface).
     - Queue review tests ``reset_read_core_alone``, ``reset_write_core_alone`` and ``ready``, which failed with words taken from the empty FIFO before the controller's defence.
   * - DR-29
     - The event collectors' rate argument left out the time an input waits for its channel, so a burst of bad control words during link error reports can merge several events into one count. Under full load on the counter bank, one flag per input counted 665 of 5,000 bad control words and 20 of 205 frame events per input.
     - medium
     - Each collector input keeps a saturating count of 5 bits, and an offer carries the whole count as its amount. The largest count under the specification's rates is 16 (note Host counter bank).
     - Counter bank test ``collectors``: the circuit core's collectors, merge and slices at the fastest event rates with every channel loaded, every event counted, largest count 14. The planted fault ``amount_of_one`` makes it fail.
   * - DR-33
     - One inverted bit in a run of D0.0, D1.0, D2.0 or D4.0 on a lane. The receiver took the running disparity from the ones of the whole code, so a code with five ones in two unbalanced sub-blocks kept a lane out of step, and every such code after the error was counted as a disparity error (251 for ten inverted bits in the loop bench).
     - medium
     - The disparity after each sub-block comes from the sub-block (specification, Modem link).
     - Codec bench: every symbol at both disparities with each bit inverted, followed by every symbol twice and two idles, one or two symbols flagged. Loop bench ``link_loop``: one and then ten inverted bits, one or two errors each.
