Circuit path and modem link: counters, output register and far restart
======================================================================

These rules complete the circuit path and the modem link toward the host's counter bank. They are
written for the specification's Demapper and Modem link sections and for the interface's Counters
table.

Counter increments
------------------

The demapper and the link units never keep a counter for the host. They give one-cycle pulses or
a stream of increments in ``core_clk``, and the host's bank adds them.

=====================  ==========  =====================================================  ===============
Source                 Counter     Event                                                  Port
=====================  ==========  =====================================================  ===============
demapper, circuit c    8c + 1      container error                                        ``container_error[c]``
demapper, circuit c    8c + 2      container filled for missing frames                    ``fill_event[c]``
demapper               0x105       far-end restart confirmed                              ``restart``
link receiver          0x106       lane realignments                                      count stream
link receiver          0x107       deskew losses                                          count stream
link receiver          0x10B       8b/10b code errors                                     count stream
link receiver          0x10E       8b/10b disparity errors                                count stream
link receiver          0x10F       columns out of place (framing errors)                  count stream
link transmitter       0x112       underruns (frames aborted for a missing word)          count stream
=====================  ==========  =====================================================  ===============

A container error is a container whose three control copies hold no two equal bytes, or whose
count does not fit its ``RUN``: in sequence, ``RUN`` differs from the held ``RUN`` plus the count,
and after missing frames, no fill count in the range of the fill rule matches. Every two-bit
``CNT`` code is defined, so "a count code out of range" in the interface's Counters table is read
as this ``RUN`` test. The bits of such a container are written as the bitwise majority of the
copies, as before.

A fill event is one container filled for missing frames, so a gap of ``L`` frames gives one pulse
on every circuit, 16 in all. The 16-bit ``fill_events`` output still counts gaps.

Rates for the event collector
-----------------------------

A circuit's ``container_error`` and ``fill_event`` pulse at most once per written slot, in the
cycle that decides its fill. A slot's write-out takes at least 31 cycles per circuit, so two
pulses of one circuit are at least 496 cycles apart. ``restart`` pulses at most once per two
frames with a good header, at least 390 cycles apart. The collector must serve each input within
these spacings.

Counter reports from the link domains
-------------------------------------

Each link unit gathers its events in ``mdm_rx_word_clk`` or ``mdm_tx_word_clk`` in one sum per
counter. The sums leave in turn as reports of an index and an amount through a four-word crossing
FIFO (``async_fifo``, distributed RAM) and appear in ``core_clk`` as ``count_valid``,
``count_index[8:0]`` and ``count_amount[15:0]``, held until ``count_ready``. A sum saturates at
65,535 while the bank holds the reports off, and events of that time are then lost. The receiver
gives at most 14 events a cycle (four lanes of code, disparity and realignment events, a deskew
loss and a framing error), and each of its five sums is offered every fifth cycle, so a sum never
holds more than 20 events while the bank takes one report a cycle.

A reset of the link domain clears its sums, so events not yet reported are lost, as the 16-bit
counts of that domain are. A ``core_clk`` reset flushes the reports waiting in the crossing.

The 16-bit counts in the link domains (``code_errors``, ``disparity_errors``, ``realigns``,
``deskew_losses``, ``framing_errors``, ``underruns``) are kept for the testbenches, which compare
them with the sum of the reports.

Link receiver output
--------------------

The receiver's frame FIFO output is registered once more in ``core_clk`` behind the block RAM's
own output register, because the RAM's clock-to-output delay (4.26 ns) opened the worst
``core_clk`` path of the design into the demapper's header CRC. ``frame_valid``, ``frame_ready``
and the word fields keep their meaning. The register refills in the cycle it is taken, so the
receiver still gives one word a cycle, and every word leaves one cycle later than before.

Frame spacing at the recovery channel
-------------------------------------

The recovery channel's input stages need frames at least 195 cycles apart, the shortest frame on
the link. The demapper meets it because it takes at most one word a cycle and raises one
``frame_valid`` per frame after the frame's last word. Both top-level testbenches check the
spacing of every ``frame_valid`` at the channel's input.

Far-end restart
---------------

After a ``core_clk`` reset of the far end, the near end must show, in this order: the restart
pulse of the demapper, loss of frame, a hold pass that sends AIS on all 16 circuits, an anchor on
a frame number below the last one received before the reset, and AIS removed on every circuit,
with no slip and no second loss of frame after the anchor. The far line ports hold LOS for 64
windows after their reset, so service on the far circuits returns about 11 ms after the reset,
well inside the 2 s of the requirements.

Timing out of context
---------------------

``flow/ooc_link.sh`` was run on seed 1 with the output register and the counter reports. Every
clock still meets its target (100 MHz for ``core_clk``, 83.4 MHz for the word clocks). The
receiver's word clock lost most of its margin. Its worst path now runs from a deskew queue through
a lane's error events into the adders of the report sums, and registering the event counts
before the sums would take it back if the margin is needed.

===============  =============  ======  ===============================  ==============================
Unit             LUT4           DP16KD  Grade 8 (core, word clock)       Grade 7 (core, word clock)
===============  =============  ======  ===============================  ==============================
``mdm_link_tx``  554 (513)      1       194.3, 107.1 MHz (193.8, 101.0)  171.6, 94.4 MHz (165.9, 89.4)
``mdm_link_rx``  1,404 (1,380)  1       175.6, 103.6 MHz (179.1, 144.1)  144.1, 89.5 MHz (144.8, 126.1)
===============  =============  ======  ===============================  ==============================

Figures in parentheses are those before the change. The demapper gained two 16-bit pulse
registers and a comparison of the three control copies, and was not timed again out of context.
