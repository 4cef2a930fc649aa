Recovery channel changes
========================

These notes give two rule changes of the recovery channel, now in the specification, with the reasons and the figures that support them, and the grade 7 timing change of the tracker's history read. The model, the RTL and the testbenches follow the first rule already. The second needs no change in the recovery channel. The residual against the current timeline (note Frame tracker loop delay) has since replaced the history read, so the RTL described in the last section is superseded.

Known switch at the anchor
--------------------------

Replace the third item of the anchor list in the Frame tracker section (Hunt and anchor) by:

- the known switch ``S`` (as before this cycle) is kept when -32 < ``n`` - ``S`` < 32 and cleared otherwise, so a switch announced just before or during the outage still opens its window, and neither one long past nor one of a far end that has since restarted its count can. A ``switch_valid`` in the anchor cycle is applied after this test. When ``S`` is kept and ``n`` - (``S`` - 10) >= 0, ``window`` is set at the anchor;

and add this paragraph after the list:

A far end that restarts counts from a lower frame number, so ``n`` - ``S`` of the anchor on the new count lies far below zero. A switch ``S`` kept from the old count would then block every later announcement, because a ``switch_valid`` is taken only when ``switch_frame`` - ``S`` > 0, and no window would open at any later step. The lower bound costs no genuine switch. The handshake confirms ``N`` 32 frames after the current frame and announces it only after the modem accepts it, so no header before frame ``N`` - 32 names ``N``. A switch known at an anchor was taken from such a header in an earlier cycle, and the anchor frame comes after it, which gives ``n`` - ``S`` > -32.

The rule was found with the previous bound alone. After a restart the anchor kept an ``S`` of the old count, the window never opened again, and the tracker followed the next step's latency change as a change of the far reference.

We measured the effect with the recovery model (scenario ``far-restart``: a switch announced when the far end restarts and counts from 100, then two steps with a latency change of 3 us, 225 ticks, each way):

=========================================  ===================  ==========
Figure                                     previous rule        this rule
=========================================  ===================  ==========
window at the two later steps              never opened         opened and closed
phase move at the rise                     6.936 UI             0.055 UI
phase move at the fall                     6.799 UI             0.041 UI
=========================================  ===================  ==========

With a change of 250 ticks in the fast gear (the directed case ``far-restart`` with its step moved 30 frames earlier), the previous rule gave 16 outliers in a row and a loss of frame, and every circuit sent AIS. A step of 1 ms after a restart was not run. By the rules a rise leaves eight instants without a frame against the limit of 5 of a shut window, and a fall gives outliers.

The test adds one register (``S`` - 31) and a sign test to the tracker, beside the existing test against ``S`` + 32.

The bound acts only at the anchor. A ``switch_valid`` that arrives in hunt after a far restart, or with the anchor frame, is still compared with the ``S`` of the old count and ignored. Every header before the switch frame announces it, so the next one after the anchor is taken and the window opens as usual. The switch is lost only when the anchor frame is the last header that announces it, which needs a switch confirmed within the first few frames of a restarted far end. We left this as it is, because closing it would need the same bound in the take test of every ``switch_valid``.

Mode change of an enabled circuit
---------------------------------

In the NCO section, replace the sentences from "A disabled circuit needs about 3 ms" to "The device does not enforce this." by:

A circuit needs about 3 ms of landing passes disabled at its new mode before it takes part in the loop again, or its loop winds up to several hundred ppm. The host's register bank therefore drives ``enable`` low toward the recovery channel for 3 ms from every mode change written while the circuit is enabled, whatever the host writes to the enable bit meanwhile (see the interface note). The recovery channel treats this as any other disabled period and needs no rule of its own for it.

The figures behind the 3 ms are in the note Recovery model and fade scenario. The hold must cover the 9.5 to 17 frames between the read-count sample of a frame and its landing pass, plus the passes that see the circuit disabled at its new rate, and 24 frames do. With the hold, scenario ``mode-hold`` (circuit 10 from E1 at +17.3 ppm to DS1 at 2.5 s, locked) meets these bars, which verification should hold every such change to:

- the circuit is within 1 ppm of its source in the window from 1.5 s to 2.5 s after the change (0.114 ppm measured), and every other circuit keeps its service and is within 1 ppm in both windows (worst 0.211 ppm);
- the integrator stays within 100 ppm of the new mode's nominal rate after the change, as ``I`` >>> 16 in ``F`` units (17.8 ppm measured, the source's own offset);
- no slip is counted and the output is contiguous from the AIS removal after the re-center.

When the mode changes with ``enable`` held high, the integrator reaches 370.6 ppm and the circuit is still 43.4 ppm from its source 1.5 s after the change. No slip is counted, so only the settling and integrator bars show it. In the directed case ``mode-hold`` with the hold taken out, the first filter passes at DS1 see an error of about 872 bits.

Timing proposal for grade 7
---------------------------

Out of context on grade 7 the recovery channel reached 94.1, 94.3 and 89.7 MHz (seeds 1 to 3) with the keep bound, against the 100 MHz aim. On seed 1 the worst path ran in the tracker's second stage, from the frame number through the asynchronous read of the history LUT RAM into the residual's subtraction. Seeds 2 and 3 ended in the timeline correction and in the landing check into the engine's start decision.

The RTL then read the history one stage earlier. In the cycle in which a frame leaves the first stage, ``history``\ [``n`` mod 32] is read and registered, and beside it ``instant``\ [55:24] and whether ``index`` mod 32 equals ``n`` mod 32. An instant of that cycle that writes the entry leaves the old word in the register, so the second stage takes the registered instant word when the match is set. The existing bypass for an instant in the cycle before the decision stays as it is. ``index`` steps by one at each instant and instants are a frame apart, so the two bypasses never serve the same entry, and every output in every cycle is as before. The model needs no change.

The selection must follow the register. With the bypass in front of it, Yosys takes the multiplexer for the write port's transparency and maps the read with the register on the address, which leaves the asynchronous read in the second stage. The trial copy that reached 99.1 to 101.0 MHz had that form, and its seeds 1 and 3 still ended in the LUT RAM read, so its gain was placement noise.

=====  =================  =================  =================  =================
Seed   grade 8, before    grade 8, after     grade 7, before    grade 7, after
=====  =================  =================  =================  =================
1      112.2 MHz          113.9 MHz          94.1 MHz           107.4 MHz
2      114.6 MHz          119.4 MHz          94.3 MHz           107.2 MHz
3      114.1 MHz          126.3 MHz          89.7 MHz           104.3 MHz
=====  =================  =================  =================  =================

The change costs 65 flip-flops and 27 LUT4. Grade 7 now clears the aim on every seed. The short co-simulation and the full fade (2 x 1,125 million cycles) match the model in every cycle, and every line of the fade's report is as before the change. The worst paths lie in the buffers' read and write addresses and in the engine's issue, and routing takes more than three quarters of each.

The directed cases do not reach the new bypass, and a copy of the RTL without it passes all of them. A probe in which frame 1045 of the stream of ``probe-instant-hit`` leaves the first stage in the cycle of its own instant (arrival one cycle later than in that case), and frame 1016 in the cycle of the instant that makes it stale, passes on the RTL. Without the bypass it stops at the first frame with ``trk_residual`` 210,936 against the model's -89,064. The probe is not yet among the directed cases.

A further step is not in the RTL. The landing range tests (``n`` - ``first`` >= 0 and 1 <= ``index`` - ``n`` <= 32) can be formed in stage 2 against ``index`` before and after an instant of that cycle, which takes a carry chain off the path from ``land_frame`` into the engine's start decision. An anchor in that cycle needs no outcome of its own, because every hunt frame loads ``first`` beyond ``index``, so no landing passes the tests before or after it. A trial copy passed the short co-simulation and a probe with a landing that leaves the stages in the cycle after the instant that latches its frame. With the instant's outcome left out, the probe stops with ``land_ignored_count`` 1 against the model's 0, and the directed cases all pass. We did not commit it, because the landing path is no longer the worst on any seed, and the trial reached only 104.9, 100.3 and 103.8 MHz on grade 7, with seed 2 in the landing guard from ``since_latch`` into the engine's issue.

The tracker no longer keeps the history. Its first stage forms the residual's term from ``instant``, ``index`` and ``period`` of one cycle, so neither bypass is needed, and out of context grade 7 seed 1 reaches 109.9 MHz with that term as its worst path (note Frame tracker loop delay).
