Line framer reframe
===================

Every line and egress monitor searches for its frame on its own, so the time to reframe does not depend on how many monitors search at once. A search starts at the first bit after a restart of the monitor (a new mode or framing, the fall of ``sending_ais`` for an egress monitor), after the end of LOS, or after a loss of frame. The reframe time below is counted in line bits from that first bit to the bit at which frame alignment is declared. The status shows it 5 to 36 ``core_clk`` cycles later.

E1
--

The search checks every FAS word it sees as a candidate, up to eight at once. A candidate is the bit that completes 0011011. It passes when bit 2 of the frame that follows (250 bits later) is 1 and a second 0011011 ends 512 bits after the candidate, and frame alignment is declared at that bit. A candidate that fails its check is dropped, and every other candidate goes on, so a true FAS word is never missed because an imitation in the payload is being checked. A ninth candidate that arrives while eight are open is not taken.

On a line without errors the true FAS word that opens the search is at most 512 bits after its start, so E1 reframes within 1,030 bits (503 us) of the start of the search. The only exception is a payload that holds eight imitations of the FAS in check at the moment the true FAS word arrives, which costs 512 bits for every such word. On the random payload of the tests (a PRBS of x^15 + x^14 + 1) no search needed more than 1,029 bits. The CRC-4 multiframe then aligns 27 to 41 frames after frame alignment, as before.

DS1
---

Each DS1 monitor keeps an entry for every phase of its F bits (772 phases for ESF, 193 for SF) with the last four bits of that phase and how many bits in a row have followed the pattern (001011 for the ESF FPS bits, 100011011100 for the SF F bits). A phase becomes the candidate at its 12th consistent bit for ESF and its 24th for SF, and the entries that were written before the search started are not used.

- SF: frame alignment is declared at the candidate's 24th F bit, so SF reframes within 4,632 bits (3.0 ms).
- ESF: a candidate must also pass two CRC-6 checks in a row before frame alignment is declared. The CRC-6 of the first whole multiframe after the candidate is compared at the C6 bit of the next one, and the CRC-6 of that multiframe at the C6 bit after it. An FPS bit in error or a CRC-6 that differs drops the candidate, and the search goes on with the entries it has kept. The entry of a candidate that failed a CRC-6 check is cleared when the search next passes its phase, so a steady imitation does not win again at once. Status bit 1 shows loss of frame until the declaration.

The 12th FPS bit of the true phase comes at most 9,264 bits after the start, and the second CRC-6 check 13,510 to 17,370 bits after the 12th FPS bit. ESF therefore reframes within 26,634 bits (17.3 ms) when no false candidate is in its checks. A false candidate found on random payload is dropped at its first FPS bit in error, and we allow one multiframe for these, which gives the reframe time of 31,266 bits (20.3 ms). A payload that carries a steady copy of the FPS pattern at a false phase passes the FPS checks, so its candidate is dropped only at its CRC-6 checks, and ESF then reframes within 44,776 bits (29.0 ms).

One CRC-6 check is the usual confirmation. We take two, because a steady imitation passes one check in 64, and it then stays aligned at the false phase with CRC-6 errors in 63 multiframes of 64 and no alarm. With two checks one attempt in 4,096 succeeds.

Reframe times
-------------

=========================================  ===============  =======
Line                                       Line bits        Time
=========================================  ===============  =======
E1, basic frame or CRC-4                   1,030            503 us
DS1 SF                                     4,632            3.0 ms
DS1 ESF                                    31,266           20.3 ms
DS1 ESF with a steady imitation of FPS     44,776           29.0 ms
=========================================  ===============  =======

These times hold with all 32 monitors searching at once, as after a link return, when every egress monitor restarts at the fall of ``sending_ais``.

Resources
---------

The DS1 entries take nine bits each, 1,024 per monitor, in sixteen DP16KD blocks (2K x 9) for the 32 monitors. The customer's estimate gives the framers no block RAM, and one shared search would fit in distributed RAM, but it serves one monitor at a time, so a monitor that waits for it needs up to 1.9 s for ESF, and after a link return sixteen egress monitors wait at once. The E1 candidates take 88 bits of each monitor's state.
