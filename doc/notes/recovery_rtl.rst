Recovery channel RTL
====================

The recovery channel takes the demapper's writes and frame events and drives TCLK and TDATA of the 16 circuits. It is one ``core_clk`` unit, ``recovery_channel``, built from a frame tracker, one filter engine shared by all loops, a read-count history, and an NCO and an elastic buffer per circuit. Every observation port of the specification is a register, and the unit follows the specification's arithmetic cycle by cycle so that the recovery model can judge it in every cycle.

Files, in compile order:

========================  ==================================================================
File                      Contents
========================  ==================================================================
``recovery_pkg.sv``       constants (``F_nom``, ``V``, buffer size, ``M``, anchor lead), codes
``nco.sv``                split phase accumulator, ``F`` register, ``rcount``
``elastic_buffer.sv``     write assembler, 4K x 18 storage, reader, TDATA
``read_history.sv``       latch sequence and the 512 x 28 history of ``R``
``frame_tracker.sv``      ``tick``, timeline, window, loss of frame, landing checks, counters
``filter_engine.sv``      pass arbiter, loop state, 12-stage pipeline, slips
``recovery_channel.sv``   top, write-port check, the 16 circuits
========================  ==================================================================

The bring-up bench ``bringup/recovery_bringup.sv`` is not part of the unit (see Verification).

Ports
-----

The ports are those of the specification's Recovery channel ports section, plus the following.

========================  =========  ===============================================================
Port                      Direction  Meaning
========================  =========  ===============================================================
``clk``                   in         ``core_clk``
``rst``                   in         synchronous reset of the ``core_clk`` domain, active high
``mode[15:0]``            in         0 E1, 1 DS1, static
``enable[15:0]``          in         static
``early_count[15:0]``     out        early frames, wrapping
``stale_count[15:0]``     out        stale frames
``outlier_count[15:0]``   out        outlying residuals
``lof_count[15:0]``       out        loss-of-frame events
``land_ignored_count``    out        ``land_valid`` that failed the landing checks (16 bits)
``land_dropped_count``    out        landing requests dropped at the arbiter (16 bits)
``bad_write_count``       out        writes with ``wr_count`` of 0 or above 8 (16 bits)
``slips[15:0][15:0]``     out        the ``slips`` state of each circuit
========================  =========  ===============================================================

Cycle 0 is the first cycle in which ``rst`` is low. ``tick`` is 0 in cycle 0.

Frame tracker
-------------

The tracker does all of a frame's work in the cycle of ``frame_valid``, because ``trk_valid`` and the updated timeline must appear in the next cycle and a frame may follow in any cycle. To keep that cycle short we made every decision one carry chain and a few LUT levels deep:

- every range test is the sign of one subtraction against a register kept at the needed offset (``index`` - 33, ``index`` - 1, ``last`` + 1, ``S`` - 10, ``S`` + 32, ``S`` + 256), which is exact over the whole 32-bit range;
- the window's steady test uses ``offset`` + ``last_r``, so ``r`` - ``last_r`` is one subtraction from the stamp and the history entry;
- the window's closing offset is taken from a register holding 8 x ``offset`` + ``sum``, so ``offset`` + ((``sum`` + ``r``) >>> 3) is one addition after ``r``, with the 32-bit wrap of ``sum`` put back in the top three bits;
- the timeline corrections use only ``r``[9:0], because a correcting residual is within +-256, and the four possible next instants (with or without the period, with or without the correction) are summed in parallel and selected last.

In hunt the tracker keeps the last frame's stamp plus 9,375 - 64 and plus 9,375 + 64 instead of the stamp, so the spacing test is the sign of two subtractions.

The register ``offset`` + ``last_r`` is reloaded from the other registers in every cycle without an accepted frame. It is wrong only in the cycle after a window closes, in which no frame can be in a window, because a new window needs a ``switch_valid`` first.

The history of ``Ts``(``n``) is a 32 x 32 distributed RAM with an asynchronous read, so a frame reads the value written 32 instants earlier even when an instant writes the same entry in its cycle.

Elastic buffer
--------------

The write port's byte is placed at bit ``write_bit`` of an 18-bit partial word, and a completed word is written to storage in the next cycle. Bit ``k`` of the circuit's stream is at word (``k`` / 18) mod 4,096, bit ``k`` mod 18, which is the specification's bit address modulo 73,728. ``W`` counts modulo ``M`` = 589,824. Storage is one 4,096 x 18 memory per circuit, and Yosys maps it to four DP16KD (2K x 9 each).

The reader holds a word address and a bit index. Its read data is registered twice, so storage serves a word only from five cycles after the word completed. Until then the word is taken from one of two bypass registers (the last and the one before), and bits of the partial word are taken from the partial word. A read therefore returns exactly the bits written up to the cycle before the wrap, and the old content for bits not yet written, as the model's bit array does. TDATA takes the wrap in its own cycle. The read address steps one cycle after the wrap, which no read can see, because wraps are at least 36 cycles apart.

A re-center moves the read address by ``D`` = ``e`` >>> 8. The engine adds ``M`` (8 x 73,728) to ``D``, which keeps it positive and leaves it unchanged modulo 73,728, and divides it by 18 in stages 5 to 10. The upper 20 bits are divided by 9 in restoring steps, each a table of five input bits (four steps in each of the first two stages and three in the others), and the low bit joins the remainder. The buffer adds the quotient modulo 4,096 to the word address and the remainder to the bit index, with one carry, in the cycle the pass's results take effect. We chose this over a sequential unit after the pass because AIS can be removed by a landing pass only 16 cycles later when landings come back to back, and the address must be right by then.

Storage starts at zero (the configured block RAM content) and is not cleared by ``rst``.

NCO and read-count history
--------------------------

The NCO is the specification's split adder. ``rcount`` increments modulo ``M`` on the upper half's carry in the same cycle, so the 16-bit carry is the clock enable of a 20-bit counter whose wrap test is decoded in parallel with the carry.

The latch strobe of cycle ``tL`` starts a sequence that writes ``R`` of circuit ``c`` during cycle ``tL`` + 1 + ``c``, so a read in cycle ``tL`` + 2 + ``c`` or later sees it. The history is 16 x 32 entries of 28 bits, 14,336 bits, in one DP16KD used as 512 x 36. In distributed RAM it would take about 224 DPR16X4 cells, several hundred slices with their write logic, so we spend the block. The unit therefore uses 65 blocks, one more than the 64 of the customer's table, which the specification's block-RAM budget already counts.

Filter engine
-------------

A pass issues circuit ``c`` in cycle ``p`` + ``c``. Its results are registered at the end of stage 11 and take effect in cycle ``p`` + 12 + ``c``.

=======  ====================================================================================
Stage    Work for one circuit
=======  ====================================================================================
0        read loop state (distributed RAM), ``rcount``, ``W`` snapshot, history address
1        ``W`` - ``rcount`` - ``base`` in (-2 ``M``, ``M``), history word registered
2        ``W`` - ``R`` - ``base`` in (-2 ``M``, ``M``)
3        both reduced modulo ``M`` to [0, ``M``)
4        ``e`` and ``D`` (a fill at or above ``M`` / 2 stands for fill - ``M``), slip, action
5        clamp to ``ec``, ``base`` + ``D`` + ``M``
6        integrator sum, error size tests, new ``base`` modulo ``M``
7        saturation, proportional term, gear and ``steady``
8        ``F_nom`` + ``P``, ``I`` >>> 16, hold frequency
9        filter frequency
10       results selected by action
11       write back: ``F`` to the NCO, ``ais``, ``recenter``, loop state, ``slips``, jump, ``upd_*``
=======  ====================================================================================

A slip is ``live`` > 73,728 taken on ``live`` modulo ``M`` in [0, ``M``), which covers both an overrun and an underrun (``live`` < 0 reads as ``M`` / 2 or more).

``I``, ``base``, ``steady``, ``gear`` and ``clear`` live in a 16 x 63 distributed RAM. ``recenter`` and ``ais`` are registers, because their reset value is 1 and the buffers read ``ais`` in every cycle. A ``fresh`` bit per circuit stands for the RAM's reset values until the entry is first written, since distributed RAM has no reset.

The arbiter keeps one issuing pass and one waiting slot. Two banks of 16 x 20 bits hold ``W`` for a landing pass. A bank copies ``W`` in every cycle until a landing request holds it, so the copy of the request cycle is already there, and no late decision drives the enables of its 320 registers. One bank serves the issuing pass and the other the waiting landing.

Decisions
---------

The specification leaves the following points open. We decided them as the recovery model does, so that the two agree bit for bit.

- A frame in hunt raises ``trk_valid`` only when it anchors.
- A landing request is made in the cycle of ``land_valid``, and ``W`` is taken in that cycle.
- A landing that meets a hold request in the same cycle is dropped and counted in ``land_dropped_count``.
- A latch strobe while a sampling sequence runs restarts it at circuit 0.
- A history read of the entry written in the same cycle returns the old value.
- TDATA changes only at a wrap.
- A frame in a window leaves ``outliers`` unchanged.

Timing and resources
--------------------

``flow/ooc_recovery.sh [unit] [grade] [seed]`` synthesizes one unit with ``read_slang`` and ``synth_ecp5`` and places and routes it out of context with ``nextpnr-ecp5`` on the LFE5U-85F in CABGA381 at 100 MHz. It prints the utilization and fmax and fails when a figure is missing or fmax is below 100 MHz. The run record of the recovery channel's timing in ``runs/ooc/`` has the history.

==================  =========  ======  =======  ===================  ==================
Unit                LUT4       CCU2C   FF       fmax grade 8         fmax grade 7
==================  =========  ======  =======  ===================  ==================
frame tracker       1,108      710     830      110.9 MHz            95.9 MHz
filter engine       1,890      233     3,325    139.6 MHz            118.4 MHz
elastic buffer      405        53      156      176.3 MHz            142.3 MHz
NCO                 14         28      85       335.6 MHz            279.5 MHz
read history        438        0       77       273.0 MHz            239.2 MHz
recovery channel    8,305      2,247   8,104    101.7 to 105.7 MHz   88.5 to 93.1 MHz
==================  =========  ======  =======  ===================  ==================

The buffer and NCO rows are for one circuit, and the channel's range covers seeds 1 to 3. The channel uses 65 DP16KD and 32 DPR16X4. Its flow keeps the tracker in one region of 24 x 24 tiles, without which grade 8 gives 86.5 to 91.2 MHz, because the placer spreads the tracker among the buffers. The full design needs the same region with the filter engine beside it. On grade 7 the channel misses 100 MHz in the tracker's frame decision, which the specification fixes to one cycle.

Verification
------------

- ``verilator --lint-only -Wall`` is clean on the seven files. Two warnings are waived in place, each with its reason: the unused bits of the tracker's sign-test function, and the buffer's power-up initializer.
- Yosys ``read_slang`` parses the files in any order.
- The bring-up bench runs 1,200 frames with 16 offset sources (12 E1, 4 DS1), a 3,000-tick latency step inside an announced switch, a 40-frame link loss and one malformed write. It checks that every circuit re-centers twice, holds twice, ends with its line carrying the source bits in order, that the window closes once and that one loss of frame and one bad write are counted. With TDATA inverted in a copy of the buffer it reports all 16 circuits failed.
- The recovery co-simulation (the Verilator RTL against the recovery model, every observation port in every cycle) passes the short fade of 22.5 million cycles and the 23 directed cases.
- The full fade (15 s, 1,125 million cycles) passed once in the co-simulation, on the RTL and model as they were before the hunt rules, in 85 minutes: no mismatch, every bar met, the worst circuit settled within 0.057 ppm, the worst phase move was 0.082 UI a step and service returned 2.3 ms after the link. The full fade has not yet completed on the current RTL.

Known limits
------------

- Latch strobes less than 16 cycles apart leave the rest of the earlier frame's ``R`` unsampled. Strobes are 9,375 cycles apart in service.
