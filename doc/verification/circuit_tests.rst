Circuit path verification
=========================

The circuit path is checked at two levels. Unit testbenches drive the link and circuit units from behavioral models of what surrounds them, and two top-level testbenches run two complete images back to back through a model of the modem and the radio, with 16 line sources per image and sinks that compare every output bit with its source. All benches are SystemVerilog, run on Verilator 5 with ``--timing``, and are self-checking. They are written from the specification and the unit interfaces, and the models share no code with the RTL.

``tests/run.sh SUITE`` builds and runs one suite and ends with a line ``N passed, M failed``. It exits non-zero on any failure. A bench whose files are missing, that does not build, that times out or that ends without its ``PASS`` line counts as failed. Names after the suite pick single runs, by run name (``core_far_reset``) or, in the top-level suites, by case (``far_reset`` picks both benches' runs of that case). ``tests/Makefile`` has one target per suite.

============  =========================================================  =====================
Target        Contents                                                   Time on this machine
============  =========================================================  =====================
``units``     model self-checks and the unit benches                     about 5 min
``mutants``   each unit bench against a copy of the RTL with a fault,    about 6 min
              and the planted frame spacing case
``top``       pin-level bench, short, far reset, list mismatch and       about 20 min, side by side
              delay cases
``top-core``  unit-level bench, short and far reset cases                about 15 min, side by side
``top-long``  both top benches, long case, and the pin-level bench's     about 35 min each
              link state cases (see Link state)
============  =========================================================  =====================

Build products go to ``build/tests_units`` and ``build/tests_top``, one folder per bench with its build and run logs.

``tb_core`` run with ``+trace`` logs every frame's number and stamp at the recovery channel, each tracker result with ``instant``, ``period`` and ``offset``, and the filter passes of circuit 0. ``tests/top/tracker_replay.py LOG IMAGE FROM_US`` applies the specification's tracker rules to the logged stamps from the first anchor after ``FROM_US`` and fails when a residual differs from the bench's tracker. It covers runs outside a window, which is enough for a case without steps. It was seen failing on a copy of the far reset log with one stamp moved by 8 ticks.

Models
------

The models live in ``tests/models``. The ECP5 cell models in ``tests/models/ecp5`` belong to the top level and are used as they are.

=====================  =====================================================================================
File                   Model
=====================  =====================================================================================
``tb_pkg.sv``          profile ladder, radio capacity, CRC-8 and CRC-16, PRBS, 8b/10b encoder and decoder
``tb_clock.sv``        clock with offset, linear drift and stop
``tb_line.sv``         E1/DS1 line source and the sink that checks the far end's output against it
``tb_link_tx.sv``      modem-side lane transmitter with skew, bit slips, disparity and code faults, an inverted bit in an idle, clock stop
``tb_link_rx.sv``      modem-side lane receiver: sampling, comma alignment, decoding, deskew, column parsing
``tb_modem.sv``        the two modems and the radio between them, with the profile handshake and faults
``tb_spi_host.sv``     SPI host in mode 0 at 10 MHz
``tb_cells.sv``        bidirectional pad, in place of the synthesis library's, which Verilator cannot take
``tb_recovery_watch``  frame spacing at the recovery channel's input, and the near end's answer to a far restart
``tb_lane_monitor``    our transmitter's lanes in its word clock from each reset comma on: disparity of every symbol, columns, control words
=====================  =====================================================================================

8b/10b
~~~~~~

The encoder is built from the 5b/6b and 3b/4b sub-block tables of the standard code, each listed at a running disparity of minus. The plus form is the complement wherever the sub-block is unbalanced, for D.07 and D.x.3, and for every control 4b sub-block. The decoder is a table made by encoding all 268 legal values at both disparities. A word legal at neither disparity is a code error, one legal only at the other disparity is a disparity error, and the running disparity then follows the word's balance. Bit a goes first on the line, as the link notes also state.

Line source and sink
~~~~~~~~~~~~~~~~~~~~

A source sends PRBS-23 (x^23 + x^18 + 1) at its line rate with an offset in ppm and a linear drift in ppm per second, and changes RDATA on the falling edge of RCLK. It keeps the 64 bits ending at every bit it sent, with the time of that bit, for the last 131,072 bits (64 ms of E1).

A sink samples TDATA on the rising edge of TCLK and works in three states:

- *Hunt.* Every 128 bits, and only when the last 64 bits are not all ones, the sink searches the source's history of the last 12 ms for the 64 bits it last received. The newest match gives the alignment and the delay.
- *Aligned.* Every bit is compared with the source. Eight errors within 64 bits move the sink to resync.
- *Resync.* Every eighth bit the sink searches 256 bits either side of its position. A match at the same position ends the burst, and a match elsewhere is a slip of that many bits. After 8,192 bits without a match the alignment is lost.

AIS is taken as the framers declare it, two windows with fewer than three zeros, which the sink reads as a run of ones of 1,024 bits at E1 or 6,176 bits at DS1. A shorter run of ones, such as the fill of a lost frame, is a burst of bit errors.

While a sink is armed, every bit error, slip, AIS, lost alignment or hunt is a violation and fails the run. The scenario arms the sinks, disarms them before a planned outage, and can ask for service within a time. The sink then drops its alignment, hunts afresh, arms itself at its next alignment and fails at the deadline, or at the end of the run if that comes first. ``allow_errors`` tolerates bit errors, but not slips or AIS, for a time after a planted frame loss.

Modem and radio
~~~~~~~~~~~~~~~

The model has one modem at each image. Each modem decodes its image's four lanes and forwarded clock, checks every frame and control word, and sends its own lanes and forwarded clock from its own clock, 30 ppm fast at A and 45 ppm slow at B.

The forwarded clock of the model leaves half a bit (2 ns) after each data transition, so its edges fall in the middle of the data eye, because the receive PHY has no delay element. The model's own receiver does not assume a phase. It measures where the data transitions fall against the image's forwarded clock once the clock has run steadily for 256 edges, and samples half a bit after them.

Every frame from an image must pass these checks at its modem:

- no code, disparity, alignment or framing error on the lanes, and at most 256 columns between idles outside frames;
- a good ``HCRC``, ``FC`` one more than the last frame's, and a start within 1 us of its 125 us slot from the last start;
- a length equal to ``P`` of ``CUR``, and ``CUR`` equal to the radio's profile, except at the accepted switch frame, which must carry the new profile;
- an announcement only of the switch that the modem accepted;
- no more bytes than the radio's capacity in its current profile, taken as the payload rate times 125 us less 100 ppm, rounded down: 7,811, 6,249, 4,687, 3,905, 3,124, 2,343, 1,562 and 781 bytes.

The radio carries each frame to the other modem after the latency of the profile it travelled in (scripted per direction and profile, 300 us by default), in order, and never earlier than the frame ahead of it. The latency is counted from the frame's start column, so that a step at equal latencies moves no arrival. Counted from the frame's end, a step would move every arrival by the change in link time (up to 70 us), which the tracker absorbs only when the step was announced. The far modem sends a frame once its time has come, between columns, with idles and its control words between frames.

The handshake follows the specification's Profile handshake section. A scripted request sends ``REQUEST``. The modem acknowledges every good word, acts on the first copy of each sequence number, answers ``CONFIRM`` with ``ACCEPT`` of the same frame (or ``REJECT`` when scripted), takes ``CANCEL`` and never accepts a cancelled frame afterwards, and switches its radio only at a frame whose header carries the new profile. A ``CONFIRM`` must name a frame 16 to 40 frames ahead. The modem repeats each of its words 8 us after the last copy left the link, until it is acknowledged, and 40 copies without an ``ACK`` fail the run. After a latency fall the frames released together can hold the modem's link for most of a millisecond (0.59 ms in ``short_latency.txt``), and a copy waiting behind them is neither repeated nor counted. Its ``ACK`` carries its own sequence number and the acknowledged one in argument byte 0. It reports ``LINK`` up 5 us after start.

Scripted faults: lost frames, corrupted bytes at a given offset, every header corrupted while a switch is pending, corrupted words toward an image, words from an image taken as corrupted, an ``ACCEPT`` held back, an ``ACK`` held back (``hold_ack A US``, for the next ``CONFIRM``), a ``REJECT``, link loss (no frames either way and ``LINK`` down), a stop of either modem's forwarded clock, and one inverted bit of an idle on one lane (``idle_error B LANE BIT``, with bit 9 for bit a). The inverted idle is the first that follows eight idles while no frame is due within 2 us and no word is waiting, so idles surround it. After a planned reset of an image, ``restart`` makes its modem take the next frame and word as a fresh start and excuses the lane errors of the cut. While an ``ACK`` is held back, the modem times every copy of that word as it arrives. Two copies less than 7.9 us apart are a violation, and so is a held ``ACK`` that leaves toward the image while the image is not sending a frame, because no copy would then wait for it.

Unit testbenches
----------------

===================  ==========================================================================================
Bench                Covers
===================  ==========================================================================================
``code_check``       published code words of both disparities, round trip of all 268 values, no run above five bits, CRC check values
``lane_check``       the lane models back to back at 80 ppm with skew up to 38 bits, every profile's frame and a control word
``line_check``       the sink against a delayed copy of its source
``modem_check``      the modem model between two behavioral images: steps both ways with per-profile latencies
``async_fifo``       three depths and clock ratios, random traffic, resets of either side alone and of both, back to back
``link_lanes``       link transmitter, receiver, ``link_control`` and both PHYs on the top level's clocking, against the lane models
``line_ingress``     seven ports at +-50 ppm E1, +-32 ppm DS1, 0 and +-1,500 ppm, for 240 windows
``mapper_demapper``  profile table, mapper and demapper through a word channel with the link's pacing and a latency
``codec``            the RTL encoder and decoder: published codes, round trip of every value at both disparities, the 536 legal code and disparity pairs, runs and commas in a random stream
``link_loop``        two link ends back to back with skew: frames, control words in both directions, one inverted bit, resets of the transmitter, the receiver and the core in mid-frame, a stopped forwarded clock
``link_disparity``   the link transmitter's running disparity on every lane from the comma of each reset on, at power-up and after resets inside a frame, inside a control word and between frames
``link_repeats``     ``link_control`` and the link transmitter with a 78 us frame at every tick: spacing of a message's copies on the lanes, no copy once its ``ACK`` has been delivered, and ``repeats`` against the copies of each message, also with an ``ACK`` withheld for 400 us
``link_state``       the receiver's ``link_down`` and ``clock_lost`` through idle errors, receiver resets, core resets with the forwarded clock stopped, and a power-up without it (see Link state)
``circuit_loop``     mapper into demapper through a link model with a transmit FIFO: bits of every circuit, start spacing, stamps, default lists, a lost frame, a bad header at a step, a stalled link that cuts a frame, a silent line
===================  ==========================================================================================

``async_fifo`` checks every word against a scoreboard tagged with the number of resets so far. A word may be lost only when a reset began after it was written or while it was written, and a word from before a finished reset must never come out. ``wr_ready`` must be low during ``wr_rst``, and ``rd_valid`` low during ``rd_rst``. From five of its own cycles after the other side's reset began, each side must also refuse. Both sides offer a transfer in the first cycle after each release, and transfers must resume within 3 us of every reset. We take a reset as finished 24 cycles of the slower clock after both sides are released, because the specification gives no figure for the handshake. At every write edge outside the handshake, ``wr_untaken`` must be at least the bench's own count of writes less reader handshakes and at most the depth plus one for the word in ``rd_data``, and it must equal that count once neither side has moved a word for five cycles of the slower clock. A copy of the FIFO whose taken pointer follows the fetch instead of the reader's handshake fails this check in all three benches (``wr_untaken 4 below the 5 words not yet taken, wr_level 4``).

``link_lanes`` reads the receiver's frames with a stall in one cycle of seven and takes its counter reports in five of every eight cycles. It sends one frame of every profile each way, checks every word of the frames at both ends and the start pulse of each. It holds back the ``ACK`` to a message and expects a copy every 8 us (five to nine in 60 us), no copy after the ``ACK``, and the next sequence number for the next message. Three copies of one word, a word with a bad CRC and a good word must give exactly two deliveries, a counted CRC error and four ``ACK`` words. ``LINK`` down and up must move ``modem_link_up`` and ``link_down``. A flipped disparity must be counted, a bit slip on one lane must end in a realignment with the next frames intact, and a forwarded clock stopped for 3 us must raise ``clock_lost`` and ``link_down`` and clear them when it returns, with the next frames intact. The modem side sees a skew of up to 38 bits, just below four symbols. Last, the receiver takes the transmitter's own lanes back, skewed by up to 37 bits, and every frame of the frame source must arrive whole (at least 7 in 1 ms). A frame source that stops for 2,000 cycles after word 150 must give exactly one underrun. At the end the sum of the reports of each counter must equal the unit's 16-bit count since the last reset of its domain, and no report may name another counter.

``link_disparity`` and ``link_repeats`` read the transmitter's lane bits in its word clock through ``tb_lane_monitor``, which starts again at every ``tx_rst``. Only the zeros of the reset may come before the reset comma, and the comma must end within 40 bits of the release, so no symbol after a reset goes unchecked. The comma's form gives the disparity it was sent at, and every later symbol is decoded with the models' tables at the disparity that the symbol before it left.

``link_disparity`` fails on any code or disparity error. It sends a frame at every tick, stepping through the profiles, and a random control word 0.5 to 4 us after the last one left and in the first cycle after each reset. The transmitter is reset at power-up, 20 us into a frame, right after a K28.0 column, for one cycle between frames, for 2 us and again three cycles later. A core reset in mid-frame follows, through which the check runs on without a new comma.

``link_repeats`` sends a frame of profile 0 (78 us on the link) at every tick. The far end sends a ``REQUEST`` 10 us into a frame and repeats it every 8 us until our ``ACK`` of it is on the lanes, and a stand-in for the handshake answers it with a ``CONFIRM`` at once, so the message waits behind that frame. The far end acknowledges the first copy it sees, 1 us later for the first message and 30 us into the next frame for the second. It withholds the ``ACK`` of the third for 400 us after the ``CONFIRM`` was accepted, which lands 35 us into the third frame after, so a copy falls due behind each of three frames. Each word reaches the receive port at least eight word clocks after the last. A copy is timed at the end of its K28.0 column. Two copies of one message must leave at least 7.9 us apart, which is 8 us less 0.1 us for the column slot and the clock offsets, and copies less than 1 us apart are reported as back to back. No copy may leave later than 0.4 us after its ``ACK`` was delivered, which covers the receive crossing and CRC stage (about 8 core cycles), the transmit crossing and column slot (about 10 word clocks) and a control word already on the lanes (3 columns). Each message must raise ``ctl_tx_acked`` once. ``repeats`` is read when a message is accepted and at its ``ctl_tx_acked`` pulse, and its rise must lie between the copies of that message sent again and one more, because a copy that falls due as the ``ACK`` arrives is counted and never sent. The run also fails when a ``CONFIRM`` is accepted outside a frame, when the second or third ``ACK`` arrives outside one, or when fewer than three copies of the third message leave within 1 us of a frame's end, because the case would then not hold copies back. Disparity errors are only counted here.

``line_ingress`` rebuilds each closed window's payload from the offered bytes and the closed tail, and compares it bit for bit with the source, which checks every count as well. It also checks ``CNT`` against the count, ``RUN`` against the last ``RUN`` plus the count (plus ``NOM`` over LOS), tail padding of ones, LOS for the 64 windows after reset, and LOS on a port whose clock stops for two windows.

``mapper_demapper`` checks the mapper's output with its own walk of the run lists: every header field (``FC``, ``CUR``, ``NXT``, ``SW``, ``ANN``, ``LIDX``, ``RDI``, ``LINK``, ``LCRC`` of the rotating list, the masks with the bits of missing profiles cleared, ``HCRC``), the length, the three control copies, the container bits against the sources, unused bits of one, and the Ethernet idle pattern with its phase carried across frames. It rewrites one list through the host port so that every container is split in two runs, scattered, with 13-byte Ethernet runs, and steps through every profile during the 64 LOS windows after reset and again after them. At the write port the bits of every circuit must continue the source exactly. Planted faults: one lost frame, three lost frames, a bad header with no switch pending, a switch whose announcing headers and first two new headers are all bad (the length must name the profile), a container whose three control copies all differ in a different bit each, a good header over a frame cut to another profile's length, and a bad header over a length that fits no profile. The counters must match the planted faults exactly (8 header errors, 4 length mismatches, 2 dropped frames, 4 fill events, one container error), circuit 5 alone must pulse ``container_error`` once, every circuit must pulse ``fill_event`` once per fill event, and the frame after each loss is the only one allowed bit errors, so a wrong fill count shows as a misaligned next frame.

Former bring-up benches
~~~~~~~~~~~~~~~~~~~~~~~

The bring-up benches that sat beside the RTL were moved under ``tests/`` when some check of theirs had no other test, and dropped otherwise, so that ``rtl/`` holds only the design.

=========================  ===========================================================  ==========================================================================
Bench                      Check                                                        Now
=========================  ===========================================================  ==========================================================================
``codec_bench``            RTL codec, published codes, round trip, 536 pairs, runs      moved to ``tests/link/tb_codec.sv`` (``codec``), because ``code_check`` checks the models' codec
``link_bench``             two RTL link ends, resets of each domain in mid-frame        moved to ``tests/link/tb_link_loop.sv`` (``link_loop``), no other unit bench resets the link domains
``loop_bench``             a stalled link that makes the mapper cut a late frame        moved to ``tests/circuit/tb_circuit_loop.sv`` (``circuit_loop``), no other bench stalls the mapper
``fifo_bench``             writer not ready in its reset                                dropped: ``async_fifo``, ``wr_ready`` low during ``wr_rst``
``fifo_bench``             reader not valid in its reset                                dropped: ``async_fifo``, ``rd_valid`` low during ``rd_rst``
``fifo_bench``             no unknown, reordered or lost word without a reset           dropped: ``async_fifo``, scoreboard of every word tagged by reset count
``fifo_bench``             reads go on after resets                                     dropped: ``async_fifo``, transfers resume within 3 us of every reset
``recovery_bringup``       lock and bit order on TDATA                                  dropped: recovery co-simulation (``tests/recovery`` short, TDATA against the model in every cycle), sinks of ``tb_top`` short
``recovery_bringup``       two re-centers and two holds per circuit                     dropped: co-simulation cases ``anchor`` and ``link-loss`` (``upd_kind`` of every pass)
``recovery_bringup``       one loss of frame                                            dropped: co-simulation case ``link-loss`` (``lof`` and its count)
``recovery_bringup``       one absorption window closed                                 dropped: co-simulation case ``window-close`` (``trk_code``)
``recovery_bringup``       one write with a bad count                                   dropped: co-simulation case ``hold-at-reset`` (writes of 0, 9 and 15 bits, ``bad_write_count``)
=========================  ===========================================================  ==========================================================================

``link_loop`` fails one check as moved, and the failure is kept (see Misses).

Top-level testbenches
---------------------

``tb_top`` runs two ``downpour_top`` images on their pins, with the ECP5 cell models, the synthesis library's flip-flop and I/O register models, the design's own file list (``flow/design_files.txt``) and an SPI host per image that sets the DS1 ports' modes. ``tb_core`` builds the same circuit path from the units directly (top-level clocking, line ports inside the mapper, link with its PHYs, demapper, recovery channel) with a behavioral handshake, so the path can be tested apart from the rest of the top. Both share ``tests/top/scenario.svh``.

Each image has its own 25 MHz reference, 50 ppm fast at A and 50 ppm slow at B, and the benches report the core clocks they measured. Circuits 0 to 9 are E1 and 10 to 15 DS1. Each direction has its own sources at up to +-50 ppm (E1) and +-32 ppm (DS1), drifting by up to 60 ppm per second. The sinks of each direction compare the far image's TCLK and TDATA with the near sources.

A case file in ``tests/cases/top`` scripts the run, one command per line with its time in ms. The run fails on any sink violation, any modem violation, any lane error in either image's transmit stream, a wrong number of profile steps or modem rejects, a failed register check, a frame spacing violation, a failed far restart verdict, or a script error.

A watch on each image's recovery channel checks that every two ``frame_valid`` at its input are at least 195 cycles apart, the figure the input stages rely on. After ``watch_restart``, it also requires the near end's answer to a far core reset: the demapper's restart pulse, loss of frame, a hold pass with AIS on all 16 circuits, an anchor on a frame number below the last one before the reset, AIS removed on all 16 circuits within 2 s, and no slip, loss of frame or unlocked cycle after the anchor. The pin-level bench reaches the channel by its instance path (``core.recovery``, ``core.demap``). It also serves ``host`` commands over SPI: a register write, a read that checks bits set or clear, a counter read after a ``SNAPSHOT`` that is kept (``mark``) or checked against a range of steps since the mark (``expect_step ADDRESS LOW:HIGH``), a rewrite of one run list with the containers of circuits 0 and 1 exchanged, through the unlock, the wait for the list to open and the lock, and a read of the repeat counter (0x030D) that is kept with the modem's counts of copies sent again and of messages (``mark_repeats``) or checked against them (``expect_repeats``). The counter's move must lie between the copies sent again and one more per message.

========================  ===================================================================================================
Case                      Contents
========================  ===================================================================================================
``short.txt``             acquisition, one step each way during it, one step each way with every circuit checked (A up from profile 3 to 0, B down from 2 to 4, with latencies changing by up to 0.75 ms), a link loss of 0.5 ms with service required within 3.5 ms, 19.5 ms in all
``far_reset.txt``         a core reset of A at 12 ms after acquisition at profile 0, with B's answer judged by the watch and service required on every circuit by 27 ms, 28 ms in all
``delay.txt``             (``tb_top`` only) one-way delay of every circuit by markers, below, 21 ms in all
``list_mismatch.txt``     (``tb_top`` only) B rewrites list 5 from 1 ms, both ends must show the mismatch in ``LIST_STATE`` and its interrupt at 11.5 ms with no step taken, the modem's requests into profile 5 at 12 ms must be refused at both ends (``REJECT``, ``STEPS`` and the step-refused interrupt), and the sinks are armed from acquisition on, 15 ms in all
``idle_error.txt``        (``tb_top`` only, in ``top-long``) two inverted idle bits toward B after acquisition, see Link state, 15 ms in all
``receiver_reset.txt``    (``tb_top`` only, in ``top-long``) two resets of B's modem receiver alone through ``DOMAIN_RESET``, see Link state, 16 ms in all
``repeat_hold.txt``       (``tb_top`` only, in ``top-long``) after acquisition at profile 0, A's ``CONFIRM`` of a step to profile 2 left without its ``ACK`` for 440 us, which brings the ``ACK`` to A about 20 us into one of its frames: copies at least 7.9 us apart at the modem, the repeat counter of A against the copies, and one step of A, 17 ms in all
``spacing_planted.txt``   (``tb_core``, in ``mutants``) a ``frame_valid`` forced 20 cycles after a real one at B, which the spacing check must fail
``short_latency.txt``     (``tb_top`` only, in ``top-long``) the short case with its latencies set after the modem's start-up, so A's step from 3 to 0 lowers its latency by 0.5 ms and B's step from 2 to 4 raises its own to 0.95 ms, with service required within 4.5 ms of the link's return, 20.5 ms in all
``long.txt``              every profile each way with a latency per profile (rises and falls up to 1 ms), corrupted words, a held-back ``ACCEPT`` and the cancel, lost ``CONFIRM`` copies, lost frames, a countdown without a good header, a forwarded clock loss, a link loss with a step during it, then a reset of one image's link receiver, of the other's link transmitter and of one core, each in mid-traffic with service required after it and the far end's answer to the core reset judged by the watch (added after the last long run), 88.5 ms in all
========================  ===================================================================================================

Every line port holds LOS for the 64 windows after reset, and the far buffer adds its 3 ms, so service starts about 10.3 ms after power-up. That sets the length of every top-level run. The 2 s limit for the return of service is checked only as far as a run reaches: the short case requires it within 3.5 ms of the link's return.

Verilator reaches about 55 us of simulated time per wall second with both images, the modem and 32 line ports (C++ at -O2, 40 us/s at the default), so the short case takes about 6 minutes of simulation. Most of the time goes to Verilator's scheduling of the many unrelated clock edges (two sets of PLL outputs, four DDR lanes each way and the forwarded clocks), not to the logic. Four threads ran at 6 us/s.

Link state
----------

The specification's Frame tracker table takes ``link_down`` as a lost forwarded clock or a modem that reports the link down. Its Resets table has a reset of ``mdm_rx`` alone realign the receiver, with the frames lost meanwhile filled by the fill rule. One inverted bit between frames or a short receiver reset must therefore leave ``link_down`` low, and a core reset must leave ``clock_lost`` set while the forwarded clock is stopped (modem link note, Start pulse and clock loss). We check this on the receiver alone in CI and at the pins in ``top-long``.

``tb_link_state`` feeds an ``mdm_link_rx`` from an ``mdm_link_tx`` on one word clock, so a stopped clock also stops every lane. The lanes are skewed by 3, 17, 0 and 29 bits, and the frame source sends a frame every 9,375 core cycles with its profile stepping through the ladder. A second receiver has its word clock tied low. The runner starts every register at ones (``+verilator+rand+reset+1``), which leaves that receiver's activity count at 1, as at a power-up without a modem clock. The bench fails at once when registers do not start at ones, because the power-up case would then show nothing. ``+case=idle_error``, ``receiver_reset`` or ``clock_stop`` runs one case, and the power-up watch runs in every run.

The pin-level cases use the modem model's ``idle_error`` fault and the ``mark`` and ``expect_step`` counter commands. Each takes about 5 minutes of simulation after a build of 2 to 4.5 minutes, so they run outside CI. The unit bench takes 24 s with its build.

======================  ==================  ============  ============================================================
Case                    Bench               Suite         Checks
======================  ==================  ============  ============================================================
``idle_error``          ``link_state``      ``units``     one inverted bit on each lane in turn, 200 to 203 word clocks after a frame's last word reached the core, in four gaps: ``link_down`` and ``clock_lost`` low in every core cycle for two frame periods, one or two lane errors counted for each bit, and every later frame whole with none missing
``receiver_reset``      ``link_state``      ``units``     ``rx_rst`` for 313 word clocks (5 us) with the clock running, once 20 us into a frame of profile 0 and once in a gap: ``link_down`` and ``clock_lost`` low in every core cycle for three frame periods, at least two good frames, and no frame lost but the one cut (none for the gap)
``clock_stop``          ``link_state``      ``units``     the word clock stopped after a clock whose count is 0 to 15 modulo 16, so a free-running count stops at each value, then a core reset of 13 cycles 5 to 20 us later: ``clock_lost`` and ``link_down`` high in every core cycle for 6 us after the reset, and ``clock_lost`` clear 1 us after the clock returns
power-up                ``link_state``      ``units``     the receiver whose clock never runs, from the end of the first core reset to the end of the run, through the 16 core resets of ``clock_stop``: ``clock_lost`` and ``link_down`` high in every core cycle
``idle_error.txt``      ``tb_top``          ``top-long``  after acquisition at profile 0, bit a of an idle on lane 2 at 12.0 ms and bit i of one on lane 0 at 12.6 ms toward image B: B's loss-of-frame counter (0x0300) unmoved, its code and disparity error counters (0x030B, 0x030E) up by exactly one each, ``INT_STATUS`` bits 5 and 6 clear at 15 ms, and every sink armed throughout with no bit error, AIS or slip
``receiver_reset.txt``  ``tb_top``          ``top-long``  after acquisition at profile 0, ``DOMAIN_RESET`` of image B written 0x40 and then 0x00 in the next transaction (about 5 us of reset) at 12.0 and 12.5625 ms, 4.5 frames apart so that at least one of them cuts a frame: loss-of-frame counter unmoved, fill events of circuits 0 and 15 (0x0202, 0x027A) up by at most two, ``INT_STATUS`` bits 5 and 6 clear at 16 ms, and bit errors tolerated until 16 ms but no AIS, slip or lost alignment on any sink
======================  ==================  ============  ============================================================

Every case passes at 907fc40. On the RTL of 33211cc, before the receiver's repair, every case failed, the unit bench with 17 failed checks and both pin-level cases with a loss of frame and AIS on all 16 A-to-B circuits (run record Link receiver, transmitter and rings ready repairs at 907fc40).

Not covered:

- ``INT_STATUS`` bit 5 and ``SYSTEM_STATUS`` bit 2 after a core reset with the forwarded clock stopped are not read at the pins. The unit bench checks ``clock_lost`` and ``link_down`` themselves.
- Both ends of the unit bench share one clock, so the receiver sees no frequency offset there. Its idle errors are placed by time after a frame, and the pin-level ones by the model's rule for a quiet idle.
- The pin-level reset case resets only image B's receiver, at profile 0.

One-way delay
-------------

The specification's limit is a one-way circuit delay under 10 ms, and its Budgets section derives a worst case of 4.14 ms for a modem latency of up to 1 ms that changes by up to 1 ms at a step. ``tb_top`` measures the delay at the pins with markers in the line data and fails a run against both figures.

``image A markers start`` replaces 64 bits of every line input of image A by a marker every 0.25 ms: a 48-bit word (0xE4B1D2873C5A) that matches itself at no shift, then the marker's 16-bit number. The source's PRBS goes on underneath, so the line clock and the bit count are those of the source. The far image's TDATA is shifted in at every TCLK rising edge and searched for the word. The delay of a marker runs from the RCLK rising edge that takes its last bit into the near image to the TCLK rising edge that presents that bit at the far output. A false match needs 48 bits of PRBS-23 to equal the word, which is not expected in the few million bits of a run. ``markers stop`` ends the markers of one direction and ``markers drain`` waits until each marker of it is found or older than the limit.

The run fails when:

- a marker takes 10 ms or more (``+delay_limit_ms``), or more than 4.14 ms (``+delay_budget_ms``);
- a marker is not found within the limit, or is still on its way when the run ends;
- a circuit was given markers and none was found, or a marker is found that was not sent or is found twice.

Each marker is reported with the phase of its direction when its last bit went in. A marker within 0.5 ms before to 1 ms after the time the modem took a switch belongs to that step, and any other to the profile in force. The sinks count the markers as bit errors, so the case never arms them and leaves bit integrity to the other cases.

``delay.txt`` steps each direction from profile 0 to 7 at about 12.5 ms and back at about 16.6 ms, after the acquisition. A's modem latency rises from 0.30 to 1.00 ms at the step down and falls back at the step up, and B's falls from 1.00 to 0.05 ms and rises back. ``bash tests/run.sh top delay`` runs it alone. Markers run from 11.0 to 18.5 ms, 30 per circuit, every one of the 960 was found, and the run passed (the RTL of 0337ebc, 21.1 ms in 496 s on a loaded machine, and the same figures on 8608d05):

=========  =========  ==============  ==============  ==============  ==============
Direction  Circuits   Profile 0       Step 0 to 7     Profile 7       Step 7 to 0
=========  =========  ==============  ==============  ==============  ==============
A to B     E1 (0-9)   2.118-2.120 ms  2.118-2.119 ms  2.118-2.119 ms  2.118-2.120 ms
A to B     DS1        2.119-2.120 ms  2.119 ms        2.119 ms        2.119-2.120 ms
B to A     E1 (0-9)   2.816-2.817 ms  2.816-2.817 ms  2.816-2.817 ms  2.816-2.817 ms
B to A     DS1        2.816-2.817 ms  2.817 ms        2.816-2.817 ms  2.816-2.817 ms
=========  =========  ==============  ==============  ==============  ==============

The profile 0 column holds the markers before the step down and after the step up. A step moves no delay by more than the 1 us resolution of the report, as the specification's argument has it: the reader follows the smoothed instants, which a step does not move, so the latency at the anchor alone sets the delay. Both directions lie 1.82 ms above their latency at the anchor (0.30 and 1.00 ms), which is the 3 ms read target less the 1.19 ms lead of the timeline, with almost nothing for the mapper and the link because the modem counts its latency from the start column, where the far end stamps the frame. B to A, anchored at the largest assumed latency, stays 1.32 ms below the worst case of 4.14 ms, and neither its fall of 0.95 ms nor its rise back moved it.

The first run of the case set the latencies at 0.0 ms and gave both directions 2.117 to 2.119 ms. The modem model sets every latency to 0.3 ms in its own initial block at time 0, and here that block ran after the scenario's lines at 0.0 ms, so the scripted latencies were lost. The case now sets them at 0.01 ms. ``short.txt`` and ``long.txt`` here and in ``tests/cases/top_eth`` still set their latencies at 0.0 ms, so the latency changes at their steps may not have taken place in ``tb_top`` and ``tb_top_eth``.

The check was seen to fail with ``+delay_limit_ms=2.5`` on the RTL of 0337ebc. A to B passed with every marker found at 2.119 ms, and B to A failed on all 16 circuits, each marker first as not found when its age passed the limit and then as found beyond it:

::

    FAIL B-to-A circuit 0: marker 0 sent at 11.031 ms not found within 2.500 ms
    FAIL tb_top

The bench prints only its first 20 delay failures, which were all of the first kind here.

Not covered: the delay after a new anchor at another latency (a link loss or a far restart), a latency of 1 ms at the anchor together with a later rise, and the delay of a circuit whose mode is changed while it runs.

Seen failing
------------

Every checker was seen to fail on a bad input:

- ``code_check`` feeds the decoder K28.5 of minus disparity at plus and an illegal word, and expects both flagged.
- ``lane_check`` plants a flipped disparity, an illegal code word and a bit slip in the lane transmitter and expects the receiver to count each.
- ``line_check`` gives four sinks a delayed copy of their source with one slipped bit, one flipped bit, an AIS burst and a tolerated burst of 300 fill bits, and expects exactly one slip, one bit error, one AIS and no violation.
- ``modem_check`` sends a 7,808-byte frame in profile 7, skips a frame number and sends a word with a bad CRC, and expects the modem to flag each.
- The ``mutants`` suite runs each unit bench against a copy of one RTL file with a fault planted by ``sed``, and passes only when the bench fails. A fault that no longer applies fails the suite.
- The link state cases failed on the receiver of 33211cc, before its repair (see Link state). ``tb_link_state`` also fails when its registers do not start at ones (``registers start at 0, not at ones``).

=====================================  ================  ==================================================================
Planted fault                          Bench             Seen as
=====================================  ================  ==================================================================
reader ignores the writer's reset      ``async_fifo``    words from before a finished reset
RUN not advanced over LOS              ``line_ingress``  RUN check after the LOS windows
``LIDX`` stuck at 0                    ``mapper_demap``  ``LIDX`` of frame 1
fill count never found                 ``mapper_demap``  written bits out of place after a planted loss
duplicate words delivered              ``link_lanes``    four deliveries instead of two
split control copies not detected      ``mapper_demap``  no container error where one was planted
link output ignores a stalled reader   ``link_lanes``    every frame flawed (0 good, 7 bad)
link report sum never cleared          ``link_lanes``    report sums far above the 16-bit counts
underrun never reported                ``link_lanes``    underrun increments 0 against one underrun
=====================================  ================  ==================================================================

The ``mutants`` suite also runs ``tb_core`` on ``spacing_planted.txt`` and passes only when the run fails with a frame spacing violation. It was seen as ``frames 12 and 12 reached the recovery channel 21 cycles apart`` (the forced pulse lasts two cycles, so a second violation at 1 cycle follows).

The sum check of the counter reports in ``link_lanes`` was first seen failing on its own first version, which did not restart the receive sums at the domain reset that the forwarded clock loss gives (sums of 20, 1, 5, 2 and 3 against counts of 16, 0, 4, 1 and 2). The far restart verdict was seen failing on the design itself (see Misses). The list mismatch case was seen failing on a copy of the host unit whose list guard takes every existing list as usable (``usable <= EXISTS``): list 5 of B then never opened for writing, and ten checks failed (no mismatch in ``LIST_STATE`` or its interrupt at either end, no refused step and no ``REJECT``). That run did not reach a step into the changed list, so the sinks' part of the case has not been seen failing.

``link_disparity`` and ``link_repeats`` failed on the RTL of 33211cc, before the repair (run record Link receiver, transmitter and rings ready repairs at 907fc40). They were also run against copies of the link units outside the tree. A transmitter whose disparity resets to plus, or whose reset comma is K28.5 at plus, passes ``link_disparity``. One whose reset comma is 1111100000 fails with a 1 before the reset comma on every lane, and one with a bit of lane 2 inverted in every fifth word clock fails with code errors. A ``link_control`` whose repeat timer starts only once a copy has left the transmitter, and whose transmit side drops a copy whose ``ACK`` has arrived, passes ``link_repeats`` with 7 copies, the closest 8.16 us apart. That copy fails the bench when it counts each repeat twice (``repeats`` 12 for 7 copies of 2 messages), when ``ctl_tx_acked`` never rises (the 2 ms limit) and when every message word carries an inverted CRC.

The withheld ``ACK`` cases failed on the RTL of 85d4a16, where a copy counted as gone once the transmit crossing had loaded it into its output register. In ``link_repeats`` two copies of the third message left back to back after each of two frames (0.112 and 0.128 us apart), and ``repeats`` rose by 7 for 5 copies sent again of the second message and by 21 for 19 of the third. In ``repeat_hold.txt`` two copies reached the modem 0.120 us apart, and A's repeat counter moved by 26 for 24 copies sent again of one message. The bench's guards were seen failing on copies of it. A hold of 100 us brings the third ``ACK`` into a gap, and the run fails with that ``ACK`` outside a frame and one copy after a frame. A ``link_control`` whose ``repeats`` never rises gives a rise of 0 for 5 and 19 copies sent again. With the 440 us hold, B's frames toward A cover every gap of A, so the modem's guard on the held ``ACK`` cannot fail there. It was seen failing with B's latency at profile 0 raised to 0.36 ms and holds of 510 and 525 us, where the ``ACK`` left toward A in a gap of A's frames.

The top-level short case was seen failing once without ``disarm`` before its link loss: the ``LINK`` down message takes every far circuit to AIS at once, and all 32 sinks failed from the first cycle after it. The same run showed a weakness of the sink, since fixed: a DS1 sink that never regained alignment after the link loss was still waiting at the end of the run, when its deadline fell, and passed. ``line_check`` now feeds one sink a service that never returns and expects the failure. The mapper bench was seen failing on the mapper as first committed, which walked the frame before a switch with the new profile's list while sending the old length (frame 5 carried 0xFF from byte 6,248 on). The walker now holds its profile from the start of the walk, and the bench passes.

Results
-------

These are the results of the last runs, on the committed units and on the top level as wired at the time of writing. The long case was not run again after the link output register and the counter reports.

======================  ======  ==========================================================================================
Bench                   Result  Figures
======================  ======  ==========================================================================================
``code_check``          pass    536 encodings, no run above five bits in 200,000 words
``lane_check``          pass    8 profiles of frames, skew seen 4 symbols
``line_check``          pass    exactly one slip, one bit error, one AIS and one missing service as planted
``modem_check``         pass    83 frames each way, 2 switches each way, start error 6.3 ns at most
``async_fifo``          pass    3 benches, 50 resets each, about 8,800 transfers checked
``link_lanes``          pass    every check above, back to back included, one underrun, report sums equal to the counts (16 code errors, 4 realignments, 1 deskew loss, 2 framing errors since the last receive reset)
``line_ingress``        pass    at +50 ppm E1 0/173/2 windows of NOM-1/NOM/NOM+1, at +1,500 ppm 0/108/67, no payload bit differs
``mapper_demapper``     pass    131 frames mapped and checked, 123 landed, counters and pulses as planted
``codec``               pass    536 legal code and disparity pairs, longest run 5 bits in 200,000 symbols
``link_state``          pass    at 907fc40, one lane error per inverted bit, only the cut frame lost, no clock stop cleared ``clock_lost``
``link_loop``           fail    43 frames good and 2 bad, 3,332 and 3,334 messages; 5 disparity errors after one inverted bit against 1 to 3 expected (see Misses)
``link_disparity``      pass    at 907fc40, no code or disparity error on any lane after any of the resets
``link_repeats``        pass    at 1ada979, copies of the third message 8.11 to 8.16 us apart between frames, one after each of three frames, none after its ``ACK``, ``repeats`` up by 18 for 17 copies sent again
``circuit_loop``        pass    199 frames sent, 196 landed, 2 cut by the stall, every circuit aligned
``mutants``             pass    10 of 10 planted faults caught, and the planted frame spacing case failed as it must
``tb_top`` short        pass    19.5 ms (with the registered link output and the spacing watch): closest frames at the recovery channel 6,447 cycles apart. Earlier run: both steps each way, no violation on any of the 32 circuits while armed, service back within 3.5 ms of the link's return on all of them, no lane error, references measured at +49.7 and -50.5 ppm, delay 2.20 ms at E1 and 1.77 ms at DS1
``tb_core`` long        pass    88.5 ms: 10 and 8 steps, 1 cancel, every fault of the case, no violation on any of the 32 circuits, service back after the clock loss, the link loss and each reset
``tb_top`` mismatch     pass    15 ms: B's list 5 open at 5.99 ms and locked at 6.19 ms, mismatch and its interrupt at both ends at 11.5 ms, no step, one ``REJECT`` from each image, steps refused counted at both ends, no violation on any circuit while armed
``tb_top`` far reset    fail    28 ms: B's restart, loss of frame and hold 0.64 ms after A's reset, anchor on frame 6 (91 before) at 1.26 ms, AIS removed at 3.43 ms, then a second loss of frame and bit errors on all 16 A-to-B circuits from 26.0 ms (see Misses)
``tb_core`` short       pass    19.5 ms, the same checks as ``tb_top`` short
``tb_top`` idle error   pass    15 ms at 907fc40: loss-of-frame counter unmoved, code and disparity errors one each, no violation
``tb_top`` rx reset     pass    16 ms at 907fc40: loss-of-frame counter unmoved, two fill events on circuits 0 and 15, no AIS or slip
``tb_top`` repeat hold  pass    17 ms at 1ada979: 24 copies of A's ``CONFIRM`` at the modem, the closest 8.12 us apart, A's repeat counter up by 24 for 23 copies sent again, one step of A, no violation
``tb_core`` far reset   fail    as ``tb_top`` far reset, within a few microseconds
``tb_top`` long         fail    88.5 ms at 53 us/s: 10 and 8 steps, no violation on any of the 32 circuits, service back after every outage and reset; one modem violation, image A's ``CONFIRM`` of frame 521 while its switch at frame 488 was pending (see Misses)
======================  ======  ==========================================================================================

Misses
------

These failures are kept in the benches as they are.

- *Confirm while a switch is pending* (``tb_top``, long case). At 61.0 ms the modem asks image A for profile 0 while A's announced switch into profile 3 at frame 488 is still pending. A sends ``CONFIRM(0, 521)`` at 61.1 ms, in frame 487, before 488 has taken effect. The specification's Profile handshake section has a request that arrives while a switch is pending wait until the switch has taken effect. The modem flags the ``CONFIRM``. The unit-level bench, whose behavioral handshake waits, passes the same case. The targeted case with the request after the switch passes on the pin-level bench as well.
- *Loss of frame about 100 frames after an anchor* (``tb_top`` and ``tb_core``, far reset case). Image A's core is reset at 12.0 ms. B does everything the specification asks at first: the demapper's restart and loss of frame at 12.63 ms, the hold with AIS on all 16 circuits, an anchor on A's new frame 6 at 13.26 ms and AIS removed at 15.43 ms. B then declares loss of frame again at 25.88 ms, after outliers on frames 92 to 107, and the A-to-B sinks see bit errors and AIS from 26.0 ms. The cause is in the tracker's rule, and the note Frame tracker loop delay gives it with a proposed change. The stamps of A's frames lie on a straight line of 9,374.06 ticks a frame within 2.1 ticks, and ``tests/top/tracker_replay.py`` applied to them gives every residual of B's tracker exactly. The residual is taken against an instant written about ten frames before the frame arrives, so the fast gear oscillates with growing amplitude instead of settling, and leaves the period 3 ticks off at the gear change. The anchor after the reset kept such a period (9,376.95 against 9,374.06), the fast gear took it to 9,383.35, and the slow gear could not stop the residual before it passed -256. A new anchor 4.4 to 19 ms after an acquisition that ran without a window fails the same way, while a run without a new anchor does not: after the first acquisition the residual peaks near -137 ticks and returns. The long case, rerun on ``tb_core`` with the trace, passes because its first window opens about 30 frames after the anchor and every later anchor keeps a period within 0.63 ticks of the arrivals. With the residual taken against the current timeline, tried in a copy of the RTL, both benches pass the far reset case. The case stays in both top suites as a failing test until the tracker changes.
- *Five disparity errors for one inverted bit* (``link_loop``). After one bit of lane 2 is inverted, the far receiver counts 5 disparity errors and no code error, where the bench allows 1 to 3. The decoder's disparity follows the received word's balance, so after a balanced word that is legal only at the other disparity it keeps the wrong one and flags the next such words too. Taking the other disparity after a disparity error did not change the count, so the cause is not settled. Only the count is affected: the frame broken by the bit is the only one lost.
- *No loss of frame at the far end after a core reset* (``tb_core``, long case, not failed by any check). After image A's ``core_clk`` reset at 73 ms, image B declared no loss of frame: its tracker pulsed ``lof`` once in the whole run, at the link loss. The specification's Resets section has the far end lose frame alignment, hold its loops, send AIS and recover. A's frame counter restarts at 0, so B's tracker takes every later frame as stale, and a stale frame still clears ``missing`` by the Frame tracker section. The far sinks saw service return, because the demapper keeps writing containers, so no sink check failed. Nothing in the benches checks that B re-anchors and that its loops run again, which is a gap of the check as much as a question for the specification. The specification now has the demapper signal a far-end restart (a frame-counter jump confirmed by the next good header) as a one-cycle ``link_down``. With that change, the same long case shows image B declaring loss of frame at 73.633 ms, holding, anchoring again and clearing AIS at 76.42 ms, from the trace and the summary count. The far reset case now judges this answer in both top benches (see the watch above and the miss before this one).

Interface assumptions
---------------------

- The link notes require a start or control column to follow at least eight idles, so the receiver can deskew. The specification does not ask this of the modem. The modem model meets it in practice, since its frames and words leave after idle gaps, but it does not enforce it, and no bench sends markers without the gap.
- ``wr_level`` of the crossing FIFO may read above its depth for one cycle at the start of a reset handshake, while ``wr_ready`` is already low. The FIFO bench checks the level only outside the handshake.
- ``RUN`` is checked only as the difference between consecutive containers, because the bits a port takes before its first window cannot be counted from outside. A constant offset in ``RUN`` would pass.
- A step whose every announcing header is lost is taken without a loss of frame only when no arrival moves. With the modem's latency counted from the end of each frame, the first long run moved the arrivals by the change in link time (7.8 us between profiles 5 and 4), every frame after the switch was an outlier, and the far end declared loss of frame and sent AIS. A modem that forwards a frame only once it has received all of it behaves so, and the specification gives no rule for it.
- The modem model switches its radio at the accepted frame that carries the new profile, as the specification asks. The handshake notes add that a modem commits only after a good announcing header, which the model does not require.
- The top-level cases reset a domain only while both directions are at profile 0, because after a ``core_clk`` reset the mapper starts again at its reset profile and the specification does not say how it learns the modem's current profile.

Not covered
-----------

- The output phase move of at most 1 UI per step and the settling within 1 ppm are not checked here. The sinks measure the delay every 4,096 bits only, and the runs are far shorter than the loops' settling. The recovery benches and the fade runs cover them.
- The 2 s return of service is checked only to 3.5 ms (short) and 4 ms (long) after the return, which the specification's 2.2 ms allows.
- Resets of each domain alone run in the FIFO bench and in the long case only, and an access in the first cycle after a reset only in the FIFO bench.
- A modem whose markers do not follow eight idles, the host's own profile force, and tables rewritten in use. The list mismatch case covers a far end with a different run list, but only for a list that is not in use.
- Ethernet beyond the idle pattern, the framers, the SDRAM and the PHYs.
- Gate-level and four-state runs.
