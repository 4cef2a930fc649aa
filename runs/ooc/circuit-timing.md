# Circuit path out of context

Each unit was placed and routed alone with `flow/ooc_circuit.sh` (nextpnr-ecp5 `--out-of-context
--85k --package CABGA381 --speed 8 --freq 100`, seed 1), and once more on grade 7. The target is 100 MHz, a third above the
75 MHz core clock. The mapper includes its 16 line ports. Each run of the script takes about three
minutes.

## First run

The first complete run missed 100 MHz in three units and found a multiplier in the demapper.

```
ERROR: Max frequency for clock 'clk': 92.62 MHz (FAIL at 100.00 MHz)    mapper8
ERROR: Max frequency for clock 'clk': 81.80 MHz (FAIL at 100.00 MHz)    profile_table8
ERROR: Max frequency for clock 'clk': 84.17 MHz (FAIL at 100.00 MHz)    demapper8
FAIL demapper8: uses a multiplier
```

The table's path started at the block RAM output, whose clock-to-out alone is 4.1 ns, and went
through the list check's CRC and length tests. The check now registers each entry before using
it. The demapper's path ran from the walker's word count through the ring address adder, the
release point and a 12-bit compare into `rx_ready`. The release point only moves forward, so a copy
held for a cycle is safe, and the room test now keeps two more words spare. The multiplier was
the slot base (`slot` x 576) of the container address, now a three-entry table.

The mapper's worst path was inside a line port, from the edge detector through the window count
adder and the range compares into the close registers. The port now tests the window register
against the four counts around `NOM` instead of the sum.

## Second run

The table and the mapper passed, and the demapper moved to its write-out.

```
Info: Max frequency for clock 'clk': 127.2 MHz (PASS at 100.00 MHz)    mapper8
ERROR: Max frequency for clock 'clk': 87.80 MHz (FAIL at 100.00 MHz)   demapper8
```

The fill decision chained the circuit's mode, the `RUN` residue, the fill range test and the fill
select in one cycle. It now takes two cycles, which adds 16 cycles to a frame's write-out.

Two changes followed that were not for timing. Words now issue only in even cycles and
container writes take the odd ones, so the transmitter's start column leaves exactly 9,375 cycles
after the one before (a write taking a word's cycle moved it by a few cycles). The line port
builds its byte in place, padded with ones, which removed a barrel shifter and 30 LUTs a port.

## Grade 7 and the table

A grade 7 run, made for information, put the table at 95.4 MHz on its list check, from the list
number through the `P` multiplexer into the compare of the list's total. The check now latches
`P` - 16 when it starts. The same change came with a fix of the check itself: entries read after
a list's end entry reached the next check as its first entry, so lists 1 to 7 came out invalid
with a wrong `LCRC` after reset. The loopback bench now checks every default list.

```
Info: Max frequency for clock 'clk': 95.41 MHz (FAIL at 100.00 MHz)     profile_table8, grade 7
Info: Max frequency for clock 'clk': 123.5 MHz (PASS at 100.00 MHz)     profile_table8, grade 7, after
```

## Walker profile

The run walker addressed the table with its live profile input, so a profile change during a frame
moved the rest of the walk to the new list. It now holds the profile from the start of the walk,
which also took about 300 LUT4 out of the mapper. The figures below are from runs after that fix.

## Results

| Unit | Run | LUT4 | FF | DP16KD | DPR16X4 | fmax (MHz) |
|---|---|---|---|---|---|---|
| line_ingress | first | 93 | 95 | 0 | 0 | 116.5 |
| line_ingress | final | 97 | 96 | 0 | 0 | 168.3 |
| mapper, 8 profiles | first | 4,649 | 2,336 | 2 | 9 | 92.6 |
| mapper, 8 profiles | final | 5,100 | 2,358 | 2 | 9 | 114.7 |
| profile_table, 8 profiles | first | 1,080 | 427 | 4 | 0 | 81.8 |
| profile_table, 8 profiles | final | 1,057 | 463 | 4 | 0 | 144.0 |
| demapper, 8 profiles | first | 1,066 | 1,203 | 5 | 30 | 84.2 |
| demapper, 8 profiles | final | 1,181 | 1,265 | 5 | 30 | 121.1 |
| mapper, 10 profiles | final | 5,468 | 2,364 | 2 | 9 | 118.2 |
| profile_table, 10 profiles | final | 1,412 | 531 | 5 | 0 | 128.8 |
| demapper, 10 profiles | final | 1,262 | 1,267 | 5 | 30 | 120.7 |

Final grade 7 figures, eight profiles: line_ingress 151.4 MHz, mapper 102.5, profile_table 123.5,
demapper 104.3. The mapper and the demapper keep less than 5% over the target there.

LUT4 and FF are the synthesis counts, and the block RAM counts agree with nextpnr's utilisation.
No unit uses a multiplier.

A synthesis with the hierarchy kept puts each of the mapper's 16 line ports at 95 to 100 LUT4.
Against the customer's row for the mapper and demapper with profile tables (7,000 LUTs, 12 block
RAMs):

| Build | Mapper without line ports | Table | Demapper | Sum | Block RAMs |
|---|---|---|---|---|---|
| 8 profiles | 3,548 | 1,057 | 1,181 | 5,786 | 11 |
| 10 profiles | 3,916 | 1,412 | 1,262 | 6,590 | 12 |

The mapper figure is the flattened count less 16 line ports at their stand-alone 97 LUT4. The 16
line ports (about 1,550 LUT4) count with the line side, not with the customer's row.

## Restart watch

The demapper now watches the far frame counter and raises `restart` on a confirmed jump. The first
form kept the expected count and the candidate count in two 32-bit counters of their own, which
cost 308 LUT4. The second form takes the expected count from the frame numbering and keeps the
candidate as a distance from it. The bench gives the same results for both, and the second is the
one committed.

```
Info: Max frequency for clock 'clk': 122.13 MHz (PASS at 100.00 MHz)    demapper8
```

| Demapper build | LUT4 | FF | fmax grade 8 (MHz) | fmax grade 7 (MHz) |
|---|---|---|---|---|
| 8 profiles, before | 1,181 | 1,265 | 121.1 | 104.3 |
| 8 profiles, two counters | 1,489 | 1,381 | 124.1 | not run |
| 8 profiles, distance | 1,268 | 1,347 | 122.1 | 105.5 |
| 10 profiles, before | 1,262 | 1,267 | 120.7 | not run |
| 10 profiles, distance | 1,362 | 1,349 | 128.7 | not run |

The worst path on grade 8 is still in the start stamps, not in the watch. The other three units
did not change and gave the figures above again. With the demapper at 1,268 LUT4 the eight-profile
sum in the customer's row becomes 5,873.

## Registered circuit modes at afaea67

The demapper now takes its NOM selection from a registered copy of `mode` (16 flip-flops with a reset). We ran `flow/ooc_circuit.sh 8 8 1` and `flow/ooc_circuit.sh 10 8 1` from a clean archive of afaea67, beside the place-and-route runs.

| Demapper build | LUT4 | FF | fmax grade 8 (MHz) |
|---|---|---|---|
| 8 profiles | 1,342 | 1,396 | 128.3 |
| 10 profiles | 1,375 | 1,398 | 123.5 |

Both stay above 100 MHz, a third above the 75 MHz of `core_clk`. The line ingress (168.3 MHz), the mapper (108.8 and 107.9 MHz) and the table (144.0 and 128.8 MHz) did not change. Out of context synthesis has no other copy of the modes to merge with, so the copy stays in the demapper here.

## Not checked

- Only seed 1 was run. Other seeds were not tried.
- The ten-profile build was timed on grade 8 only.
- The units were timed alone. The shared table's paths into the mapper and the demapper, and the
  line pins, are only timed in the full design.
