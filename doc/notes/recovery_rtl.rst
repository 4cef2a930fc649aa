Recovery channel RTL
====================

The recovery channel takes the demapper's writes and frame events and drives TCLK and TDATA of the 16 circuits. It is one ``core_clk`` unit, ``recovery_channel``, built from a frame tracker, one filter engine shared by all loops, a read-count history, and an NCO and an elastic buffer per circuit. Every observation port of the specification is a register, and the unit follows the specification's arithmetic cycle by cycle so that the recovery model can judge it in every cycle.

Files, in compile order:

========================  ==================================================================
File                      Contents
========================  ==================================================================
``recovery_pkg.sv``       constants (``F_nom``, ``V``, buffer size, nominal period), codes
``nco.sv``                split phase accumulator, ``F`` register, ``rcount``
``elastic_buffer.sv``     write assembler, 4K x 18 storage, reader, TDATA
``read_history.sv``       latch sequence and the 512 x 28 history of ``R``
``frame_tracker.sv``      ``tick``, timeline, window, loss of frame, landing checks, counters
``filter_engine.sv``      pass arbiter, loop state, 12-stage pipeline, slips
``recovery_channel.sv``   top, write-port check, the 16 circuits
========================  ==================================================================

The bring-up bench ``bringup/recovery_bringup.sv`` is not part of the unit. It drives 16 offset sources through a latency step with an announced switch and a 40-frame link loss, and checks lock, re-centering and that the line carries the source bits in order.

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

- every range test is the sign of one subtraction against a register kept at the needed offset (``index`` - 33, ``index`` - 1, ``last`` + 1, ``S`` - 10, ``S`` + 32, ``S`` + 256);
- the window's steady test uses ``offset`` + ``last_r``, so ``r`` - ``last_r`` is one subtraction from the stamp and the history entry;
- the window's closing offset is taken from a register holding 8 x ``offset`` + ``sum``, so ``offset`` + ((``sum`` + ``r``) >>> 3) is one addition after ``r``, with the 32-bit wrap of ``sum`` put back in the top three bits;
- the timeline corrections use only ``r``[9:0], because a correcting residual is within +-256, and the decision to correct selects between finished sums.

The register ``offset`` + ``last_r`` is reloaded from the other registers in every cycle without an accepted frame. It is wrong only in the cycle after a window closes, in which no frame can be in a window, because a new window needs a ``switch_valid`` first.

The history of ``Ts``(``n``) is a 32 x 32 distributed RAM with an asynchronous read, so a frame reads the value written 32 instants earlier even when an instant writes the same entry in its cycle.

Elastic buffer
--------------

The write port's byte is placed at bit ``write_bit`` of an 18-bit partial word, and a completed word is written to storage in the next cycle. Bit ``k`` of the circuit's stream is at word (``k`` / 18) mod 4,096, bit ``k`` mod 18, which is the specification's bit address modulo 73,728. Storage is one 4,096 x 18 memory per circuit, and Yosys maps it to four DP16KD (2K x 9 each).

The reader holds a word address and a bit index. Its read data is registered twice, so storage serves a word only from five cycles after the word completed. Until then the word is taken from one of two bypass registers (the last and the one before), and bits of the partial word are taken from the partial word. A read therefore returns exactly the bits written up to the cycle before the wrap, and the old content for bits not yet written, as the model's bit array does. TDATA takes the wrap in its own cycle. The read address steps one cycle after the wrap, which no read can see, because wraps are at least 36 cycles apart.

A re-center moves the read address by ``D`` = ``e`` >>> 8, the signed value added to ``base``, before the 20-bit wrap. The engine adds 8 x 73,728 to ``D``, which keeps it positive, and divides by 18 in its own stages 4 to 10 (three restoring steps a stage). The buffer adds the quotient modulo 4,096 to the word address and the remainder to the bit index, with one carry, in the cycle the pass's results take effect. We chose this over a sequential unit after the pass because AIS can be removed by a landing pass only 16 cycles later when landings come back to back, and the address must be right by then.

Storage starts at zero (the configured block RAM content) and is not cleared by ``rst``.

NCO and read-count history
--------------------------

The NCO is the specification's split adder. ``rcount`` increments on the upper half's carry in the same cycle, so ``rcount`` uses a 16-bit carry as a clock enable and no feedback path is wider than 20 bits of a plain counter.

The latch strobe of cycle ``tL`` starts a sequence that writes ``R`` of circuit ``c`` during cycle ``tL`` + 1 + ``c``, so a read in cycle ``tL`` + 2 + ``c`` or later sees it. A strobe while a sequence runs restarts it at circuit 0, as in the model. The history is 16 x 32 entries of 28 bits, 14,336 bits, in one DP16KD used as 512 x 36. In distributed RAM it would take about 224 DPR16X4 cells, several hundred slices with their write logic, so we spend the block. The unit therefore uses 65 blocks, one more than the 64 of the customer's table, which the specification's block-RAM budget already counts.

Filter engine
-------------

A pass issues circuit ``c`` in cycle ``p`` + ``c``. Its results are registered at the end of stage 11 and take effect in cycle ``p`` + 12 + ``c``.

=======  ====================================================================================
Stage    Work for one circuit
=======  ====================================================================================
0        read loop state (distributed RAM), ``rcount``, ``W`` snapshot, history address
1        ``fill`` and ``live`` from ``R``
2        ``fill`` - ``V``, slip check
3        ``e``, action, new ``base``, dividend for the address jump
4        clamp to ``ec``
5        integrator sum, error size tests
6        saturation, proportional term, gear and ``steady``
7        ``F_nom`` + ``P``, ``I`` >>> 16, hold frequency
8        filter frequency
9, 10    results selected by action
11       write back: ``F`` to the NCO, ``ais``, ``recenter``, loop state, ``slips``, jump, ``upd_*``
=======  ====================================================================================

``I``, ``base``, ``steady``, ``gear`` and ``clear`` live in a 16 x 63 distributed RAM. ``recenter`` and ``ais`` are registers, because the anchor marks all 16 at once and the buffers read ``ais`` in every cycle. A ``fresh`` bit per circuit stands for the RAM's reset values until the entry is first written, since distributed RAM has no reset.

The arbiter keeps one issuing pass and one waiting slot. ``W`` of all 16 circuits is copied in the request cycle into one of two snapshot banks, one for the issuing pass and one for the waiting landing.

Decisions
---------

The specification leaves the following points open. We decided them as the model did, so that the two agree bit for bit.

- An instant in the cycle of a ``frame_valid`` leaves ``missing`` at 0 and cannot declare loss of frame.
- Every ``frame_valid`` while ``locked`` is set clears ``missing`` and increments ``age``, early and stale frames included. Early and stale frames leave ``last`` and ``last_r`` unchanged. Outliers update them.
- The gear shifts are chosen on ``age`` before the frame's increment.
- ``switch_valid`` is taken only while ``locked`` is set, on the registers of its cycle, and the anchor clears the known switch with ``window``.
- ``|r - last_r|`` is tested without 32-bit overflow.
- A landing request is made in the cycle of ``land_valid``, and ``W`` is taken in that cycle for all 16 circuits.
- A waiting request that may start leaves the slot before a new request of the same cycle takes it. A landing that meets a hold request in the same cycle is dropped and counted.
- The guard of 18 cycles applies to a landing whose frame equals ``index`` - 1 in the cycle it would start.
- A slip is counted only for an enabled circuit. In a landing pass a disabled circuit still reports ``e`` and its frame.
- TDATA changes only at a wrap, and takes ``ais`` of that cycle, so AIS starts and ends on bit boundaries.
- A write is counted in ``W`` and readable from the next cycle. A write of 0 or more than 8 bits is dropped and counted.
- The anchor's marking for re-centering sets every ``recenter`` bit in the anchor's cycle. The hold pass before it has already set them, so this has no visible effect.

Timing and resources
--------------------

``flow/ooc_recovery.sh [unit] [grade] [seed]`` synthesizes one unit with ``read_slang`` and ``synth_ecp5`` and places and routes it out of context with ``nextpnr-ecp5`` on the LFE5U-85F in CABGA381 at 100 MHz. It prints the utilization and fmax and fails when a figure is missing or fmax is below 100 MHz. The run records in ``runs/ooc/`` give the figures.

Known limits
------------

- Latch strobes less than 16 cycles apart leave the rest of the earlier frame's ``R`` unsampled. Strobes are 9,375 cycles apart in service.
- A landing pass that reads the history entry written in the same cycle gets undefined data from the block RAM, where the model returns the old value. This needs a landing 32 frames late that starts exactly one cycle after a strobe.
