Recovery channel RTL
====================

The recovery channel takes the demapper's writes and frame events and drives TCLK and TDATA of the 16 circuits. It is one ``core_clk`` unit, ``recovery_channel``, built from a frame tracker, one filter engine shared by all loops, a read-count history, and an NCO and an elastic buffer per circuit. Every input passes three register stages at the boundary, every observation port of the specification is a register, and the unit follows the specification's arithmetic cycle by cycle so that the recovery model can judge it in every cycle.

Files, in compile order:

========================  ==================================================================
File                      Contents
========================  ==================================================================
``recovery_pkg.sv``       constants (``F_nom``, ``V``, buffer size, ``M``, anchor lead), codes
``nco.sv``                split phase accumulator, ``F`` register, ``rcount``
``elastic_buffer.sv``     write assembler, 4K x 18 storage, reader, TDATA
``read_history.sv``       latch sequence and the 512 x 28 history of ``R``
``frame_tracker.sv``      input stages of the frame events, frame preparation, ``tick``, timeline, window, loss of frame, landing checks, counters
``filter_engine.sv``      pass arbiter, loop state, 12-stage pipeline, slips
``recovery_channel.sv``   top, input stages of the write port and host settings, hold requests, write-port check, the 16 circuits
========================  ==================================================================

Ports
-----

The ports are those of the specification's Recovery channel ports section, plus the following.

========================  =========  ===============================================================
Port                      Direction  Meaning
========================  =========  ===============================================================
``clk``                   in         ``core_clk``
``rst``                   in         synchronous reset of the ``core_clk`` domain, active high
``mode[15:0]``            in         0 E1, 1 DS1
``enable[15:0]``          in         1 enabled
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

Input stages
------------

Every input passes three register stages, and the rest of the unit sees only the third. The tracker keeps the stages of its own inputs (``frame_*``, ``switch_*``, ``link_down``, ``land_*``), because it reads the first and second stages as well, and the channel keeps those of the write port, ``mode`` and ``enable``. On ``rst`` the valid bits and ``link_down`` clear, ``mode`` becomes 0 and ``enable`` all ones. The data fields have no reset and are only read under their valid.

A bit that is 1 outside reset runs through the channel's stages beside them. It leaves the third stage first in cycle 3, which marks the reset hold pass.

The specification's frame spacing of at least 195 cycles is assumed and not checked. Two frames less than three cycles apart would be prepared against each other's state, and the unit would then differ from the model.

Frame tracker
-------------

The tracker decides a frame in the cycle ``t`` in which it leaves the third stage, because ``trk_valid`` and the new timeline must appear in the cycle after. All the arithmetic of that decision is done while the frame is in the stages, so cycle ``t`` holds only the final selection, a few LUT levels from registers into ``locked``, ``lof_count`` and the window registers.

=========  ==============================================================================================
Cycle      Work on the frame
=========  ==============================================================================================
``t`` - 2  (``index`` - ``n``) x ``period`` + ``~instant[23:0]``, stamp less ``offset`` and ``instant``\ [55:24], also less ``last_r`` and plus ``sum`` (stage 1)
``t`` - 1  ``r``, ``r`` - ``last_r``, ``sum`` + ``r``, \|``r``\| tests, every range test (stage 2)
``t``      hunt, early, stale, window, outlier and loss-of-frame decisions, register updates
=========  ==============================================================================================

Frames are at least 195 cycles apart, so nothing that only a frame changes (``offset``, ``sum``, ``last``, ``last_r``, ``first``, ``window``, ``age``, ``period``) moves while a frame is in the stages.

The residual's term, the integer part of ``instant`` - (``index`` - ``n``) x ``period``, is formed in cycle ``t`` - 2 from ``instant``, ``index`` and ``period`` of that one cycle. ``index`` - ``n`` is taken modulo 64 (``behind``), and the product is summed from its three radix-4 digits, each selecting 0, 1, 2 or 3 times ``period``. ``period_three`` (3 x ``period``) is registered a cycle after ``period``, which is exact because ``period`` changes only at a frame's decision. The fraction's borrow enters as ``~instant[23:0]`` in the same sum, whose integer bits (``placed``, 21 bits) are registered. The stamp less ``offset`` and less ``instant[55:24]`` is registered beside it, so cycle ``t`` - 1 forms ``r`` with one addition, as it did from the history entry before. An instant in cycle ``t`` - 2 or ``t`` - 1 adds ``period`` to ``instant`` and 1 to ``index``, which leaves the term as it was, so ``behind`` lies in 0 to 32 for every frame that is neither early nor stale in cycle ``t``, and the term needs no second outcome. Only a correction or an anchor would change it, and both are frame decisions.

Two events of cycle ``t`` - 1 can still change what the frame sees in cycle ``t``. For each, both outcomes are formed in cycle ``t`` - 1 and one is selected at its end:

- An instant steps ``index``. The early and stale tests are formed against ``index`` and against ``index`` + 1, kept in registers beside ``index`` and ``index`` - 33.
- A ``switch_valid`` that is taken sets ``S``. The opening, keep, 32-frame and 256-frame tests are formed against the old ``S`` and against the new one, whose offsets are registered beside the third stage.

``missing``, ``hunt_run``, ``locked`` and ``link_down`` change from cycle to cycle and are read in cycle ``t`` itself.

Every range test is the sign of one subtraction against a register kept at the needed offset (``index`` - 33, ``index`` - 32, ``index`` + 1, ``last`` + 1, ``S`` - 31, ``S`` - 10, ``S`` + 32, ``S`` + 256), which is exact over the whole 32-bit range. A test of a signed difference against a bound takes two signs, for example ``n`` - ``S`` <= -32 is ``n`` - ``S`` < 0 and ``n`` - (``S`` - 31) < 0. In hunt the tracker keeps the last frame's stamp plus 9,375 - 64 and plus 9,375 + 64, so the spacing test is the sign of two subtractions.

The window opens before the frame is used on every frame while ``locked`` is set, early and stale frames included. Every hunt frame loads the anchor's values, the window among them (set when ``S`` is known, ``n`` - ``S`` < 32 and ``n`` - (``S`` - 10) >= 0), and only ``locked``, the known switch and the hunt count wait for the anchor decision. The anchor keeps ``S`` only when -32 < ``n`` - ``S`` < 32, so that an anchor on the lower count of a far end that has restarted forgets an ``S`` of the old count. The window test needs no lower bound, because ``n`` - (``S`` - 10) >= 0 already puts ``n`` - ``S`` at -10 or above. The closing offset is ``offset`` + ((``sum`` + ``r``) >>> 3), one addition in cycle ``t`` after the prepared sum.

The timeline corrections use only ``r[9:0]``, because a correcting residual is within +-256, and the four possible next instants (with or without the period, with or without the correction) are summed in parallel and selected last.

The tracker keeps no history of ``Ts``(``n``). The specification's ``history`` register is no longer read by any rule, so the RTL and the model leave it out. The model keeps it only for its option of the earlier residual.

Elastic buffer
--------------

The write port's byte is placed at bit ``write_bit`` of an 18-bit partial word, and a completed word is written to storage in the next cycle. Bit ``k`` of the circuit's stream is at word (``k`` / 18) mod 4,096, bit ``k`` mod 18, which is the specification's bit address modulo 73,728. ``W`` counts modulo ``M`` = 589,824. Storage is one 4,096 x 18 memory per circuit, and Yosys maps it to four DP16KD (2K x 9 each).

The reader holds a word address and a bit index. Its read data is registered twice, so storage serves a word only from five cycles after the word completed. Until then the word is taken from one of two bypass registers (the last and the one before), and bits of the partial word are taken from the partial word. A read therefore returns exactly the bits written up to the cycle before the wrap, and the old content for bits not yet written, as the model's bit array does. TDATA takes the wrap in its own cycle. The read address steps one cycle after the wrap, which no read can see, because wraps are at least 36 cycles apart.

A re-center moves the read address by ``D`` = ``e`` >>> 8. The engine adds ``M`` (8 x 73,728) to ``D``, which keeps it positive and leaves it unchanged modulo 73,728, and divides it by 18 in stages 5 to 10. The upper 20 bits are divided by 9 in restoring steps, each a table of five input bits (four steps in each of the first two stages and three in the others), and the low bit joins the remainder. The buffer adds the quotient modulo 4,096 to the word address and the remainder to the bit index, with one carry, in the cycle the pass's results take effect. We chose this over a sequential unit after the pass because AIS can be removed by a landing pass only 16 cycles later when landings come back to back, and the address must be right by then.

Storage starts at zero (the configured block RAM content) and is not cleared by ``rst``. The power-up content is written by an ``initial`` loop that clears two words an iteration, because ``read_slang`` stops unrolling a loop at 4,000 iterations and Icarus rejects an initializer on the declaration.

NCO and read-count history
--------------------------

The NCO is the specification's split adder. ``rcount`` increments modulo ``M`` on the upper half's carry in the same cycle, so the 16-bit carry is the clock enable of a 20-bit counter whose wrap test is decoded in parallel with the carry.

The latch strobe of cycle ``tL`` starts a sequence that writes ``R`` of circuit ``c`` during cycle ``tL`` + 1 + ``c``, so a read in cycle ``tL`` + 2 + ``c`` or later sees it. The history is 16 x 32 entries of 28 bits, 14,336 bits, in one DP16KD used as 512 x 36. In distributed RAM it would take about 224 DPR16X4 cells, several hundred slices with their write logic, so we spend the block. The unit therefore uses 65 blocks, one more than the 64 of the customer's table, which the specification's block-RAM budget already counts.

Filter engine
-------------

A pass issues circuit ``c`` in cycle ``p`` + ``c``. Its results are registered at the end of stage 11 and take effect in cycle ``p`` + 12 + ``c``. The engine sees ``mode`` and ``enable`` as they leave the stages.

A hold pass is requested in cycle 3, in the cycle after loss of frame (``lof``), and while ``locked`` is clear in every cycle in which ``mode`` or ``enable`` differ from the cycle before. The change is registered one cycle early from the second and third stages, so every request is a register.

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
- A landing request is made in the cycle in which ``land_valid`` leaves the stages, and ``W`` is taken in that cycle.
- A landing that meets a hold request in the same cycle is dropped and counted in ``land_dropped_count``.
- A latch strobe while a sampling sequence runs restarts it at circuit 0.
- A history read of the entry written in the same cycle returns the old value.
- TDATA changes only at a wrap.
- A frame in a window leaves ``outliers`` unchanged.

Timing and resources
--------------------

``flow/ooc_recovery.sh [unit] [grade] [seed]`` synthesizes one unit with ``read_slang`` and ``synth_ecp5`` and places and routes it out of context with ``nextpnr-ecp5`` on the LFE5U-85F in CABGA381 at 100 MHz. ``REGION=tracker`` keeps the channel's tracker in a region of 24 x 24 tiles, which is no longer needed. It prints the utilization and fmax and fails when a figure is missing or fmax is below 100 MHz. The run record of the recovery channel's timing in ``runs/ooc/`` has the history.

==================  =========  ======  =======  ===================  ==================
Unit                LUT4       CCU2C   FF       fmax grade 8         fmax grade 7
==================  =========  ======  =======  ===================  ==================
frame tracker       797        982     1,634    123.5 MHz            107.8 MHz
filter engine       1,888      233     3,325    136.0 MHz            115.7 MHz
elastic buffer      405        53      156      176.3 MHz            142.3 MHz
NCO                 14         28      85       335.6 MHz            279.5 MHz
read history        438        0       77       273.0 MHz            239.2 MHz
recovery channel    8,582      2,527   9,109    114.8 to 125.1 MHz   102.2 to 109.9 MHz
==================  =========  ======  =======  ===================  ==================

The buffer and NCO rows are for one circuit, the units' figures are for seed 1. The tracker row is for the keep bound at the anchor, which added 8 LUT4, 48 CCU2C and 65 flip-flops to the tracker, and was not rerun after the history read moved to the first stage or after the residual against the timeline. The channel row is for the residual against the current timeline, on seeds 1 to 3. The term added 501 LUT4 and 8 CCU2C and removed 16 flip-flops and the history's 16 DPR16X4. With the history read in the first stage the channel reached 113.9 to 126.3 MHz on grade 8 and 104.3 to 107.4 MHz on grade 7. The new term is the worst path of grade 7 seed 1 (109.9 MHz), and seed 3 (102.2 MHz) ends in the due test into ``instant``. The buffer, NCO and read-history rows were not rerun after the input stages, whose logic they do not contain. The channel uses 65 DP16KD and 16 DPR16X4 and needs no placement region. In the whole design on grade 8, ``core_clk`` reached 83.6 and 87.1 MHz on seeds 1 and 2 with no region for the channel, and the worst path lay outside it.

Verification
------------

- ``verilator --lint-only -Wall`` is clean on the seven files, with two warnings waived in place: the unused bits of the tracker's sign-test function and the fraction bits of the residual's term.
- Yosys ``read_slang`` and Icarus 13 (``iverilog -g2012``) both compile the seven files.
- The recovery co-simulation (the Verilator RTL against the recovery model, every observation port in every cycle) passes the short fade of 22.5 million cycles and the 33 directed cases.
- The case ``residual-timeline`` checks the first two residuals after a correction against values worked out by hand, and ``probe-instant-stage`` has a frame leave the first stage in the cycle of its own instant. The note Frame tracker loop delay gives the copies of the RTL that each of them stops.
- The case ``far-restart`` (a far restart to a lower count while a switch is known, then a step with a 250-tick latency rise) passes on this RTL. On the RTL before the keep rule it stops at the first mismatch, ``trk_code`` 0 against the model's 1 at frame 170, where the window should open, and with the model of that commit it misses eight of its expectations (no window, no close, residuals left in the timeline).
- The directed cases do not reach the tracker's two stage hazards or the window openings at the anchor and on stale frames. Five probe cases were run in the co-simulation against the RTL and against one copy per hazard with that hazard's handling removed. Each probe passes on the RTL, and each copy but one fails its probe with a model mismatch.

  ====================  ==========================================================  =====================================
  Probe                 Stimulus                                                    Copy that fails it
  ====================  ==========================================================  =====================================
  instant hit           frame ``n`` one cycle after the instant of ``n``, and       ``index`` step ignored in the early
                        frame ``index`` - 32 one cycle after an instant             or stale test
  switch before         switch one cycle before a frame that its ``S`` opens        new ``S`` ignored
  anchor window         switch known in hunt, no frame after the anchor             window clear at the anchor
  stale opening         switch after the anchor, stale frames, then none            stale frames never open the window
  mode change           ``mode`` written in hunt and again while locked             no hold pass on a change
  ====================  ==========================================================  =====================================

  The copy that ignores a new ``S`` in the 32-frame and 256-frame tests passes every probe. A taken switch has ``S`` > ``last``, and a frame that is not early has ``n`` < ``last`` + 32, so those tests cannot differ. We kept the exact form anyway.
- A bring-up bench passed on the RTL with the input stages. It has since been dropped, because the directed cases cover its checks.
- The full fade passes on the RTL with the history read a stage early (e092659): both runs of 1,125 million cycles match the model in every cycle and meet every bar, with every report line as for the keep bound before it (run record "Full fade co-simulation with the history read a stage early, 2026-12-21").

Known limits
------------

- Latch strobes less than 16 cycles apart leave the rest of the earlier frame's ``R`` unsampled. Strobes are 9,375 cycles apart in service.
- Frames less than three cycles apart break the preparation (see Input stages).
