# Downpour TDM

Downpour TDM is a hybrid microwave backhaul framer for a Lattice LFE5U-85F in CABGA381. It carries 16 E1/DS1 circuits and two gigabit Ethernet ports over a radio hop whose payload steps among eight profiles, from 500 down to 50 Mb/s, with no slip, bit error or alarm on any circuit at any step. Both ends of the hop run the same image. All RTL is SystemVerilog and is ours.

## Test command

```
make test
```

`make test` is what CI runs (`.ci/run` installs the packages it needs and calls it). It runs these stages side by side and ends with one line `N passed, M failed`:

| Stage | What it runs |
|---|---|
| `lint` | Verilator `--lint-only -Wall` of every unit and a Yosys `read_slang` parse of the whole design |
| `pincheck` | the pin-plan check against the Trellis database, and its bad plans |
| `smoke` | a short four-state Icarus run of the top level with our ECP5 cell models |
| `model-test` | unit checks of the bit-exact recovery model, its planted-fault scenarios and the short fade |
| `units` | testbenches of the crossing FIFO, link, codec, line ingress, mapper and demapper, the circuit loop, and the testbench models' self-checks |
| `recovery` | the recovery channel's RTL against the model in every cycle: the short fade and the directed cases |
| `host` | SPI, register bank and profile handshake testbenches with the Murphi counterexamples replayed, and the counter bank tests |
| `top` | two complete images back to back through the modem and radio model, at the pins: the short case, a far core reset and a run list that differs at the far end |
| `synth` | Yosys `synth_ecp5` of the whole design and `nextpnr-ecp5 --pack-only` |
| `mutants` | every planted fault of `tests/mutants.tsv` and the unit benches' planted faults, each of which its check must catch |
| `planted` | the SDRAM, queue, queue review and MAC benches' planted faults, each of which its check must catch |
| `sdram-tests` | the SDRAM part model's self-test and the SDRAM controller testbench |
| `queue-tests` | the queue unit testbench with the Murphi counterexamples replayed, the queue bring-up bench and the design review's queue tests within the design's reset tree |
| `framer-tests` | the sixteen-lane framer bench on framed E1 and DS1 lines |
| `eth-tests` | the MAC testbench with RGMII PHY models, and the Ethernet core bench (both MACs, queue unit, SDRAM controller and our SDRAM part model with the budget's pad and board delays, looped through its own mapper stream) |
| `top-eth` | two complete images at the pins with RGMII PHY models and SDRAM part models: frames of both ports delivered bit-exact and in order through a reset of one PHY receive domain in each image, with the next preamble in the first cycle after it, and the design's counters over SPI equal to the offered frames |

A test that fails for a known fault of the design stays in and is listed in `tests/known_misses.txt` with its cause. The runners report it as a miss, never as a pass, and fail if a listed test passes. The current misses are in the known issues below.

Full-size runs are make targets outside CI: `make model` (Murphi models, needs the Debian package rumur), `make fade` (full-length fade, model and co-simulation, about 1.5 to 2 hours), `make long` (the long two-image case, the framer long and two-image runs, the line fault cases through the images, the two-image Ethernet short case, all the queue review cases, the host's and the framers' planted faults), `make eth-long` (the full-length two-image Ethernet run through a fade of all eight profiles with throughput windows, about 2.5 hours), `make ooc` (each unit out of context), `make pnr` (place and route of the whole design on four seeds, about an hour), `make coverage` (line coverage of the RTL from every CI testbench). `make results` runs all of them from the committed files. The build folder is `build/`.

Every check was seen to fail once on a bad input: planted faults in copies of the design (`tests/mutants.tsv`, the unit benches' and the host bench's own lists, the co-simulation's self-test), bad pin plans, bad case files and old rules put back in the models. The test plans and run records say how.

## Documents

| Document | Contents |
|---|---|
| Downpour TDM specification (`doc/specification.rst`) | every number and rule of the design: profile ladder, radio frame, link, handshake, tracker, buffers, NCOs, filter engine, framers, Ethernet path, resets, budgets, assumptions |
| Downpour TDM interface (`doc/interface.rst`) | pins, SPI frame, register map, counters, interrupts, requests that meet |
| Design review (`doc/design_review.rst`) | every finding with its severity, fix and covering test |
| Unit notes (`doc/design/`) | pins, clocks and resets; modem link; circuit path with its counters and far restart; recovery channel RTL; host unit and its counter bank; line framers; Ethernet MACs and MDIO; queue unit; SDRAM controller and interface; the profile handshake and queue pointer pipeline as model-checked; the recovery model and fade scenario; recovery channel changes; frame tracker loop delay |
| Test plans (`doc/verification/`) | recovery co-simulation, circuit path and top level, host unit, framers and counter bank, Ethernet path, line coverage |
| Run records (`runs/`) | every run that decided something, with report excerpts and placement pictures |

## Status

Figures below name the commit or run record they come from. CI (`make test`, all sixteen stages) passed with an empty HOME on commit 17bc363 in 14 min 27 s, beside other runs on the same machine; the commits after it change documents only.

**Met**

- The specification fixes the profile ladder, the radio frame, header, containers and run lists, the GFP-F style encapsulation, the modem link and its control words, the profile handshake with run-list protection, the frame tracker, the elastic buffers, the NCOs and the filter engine to the cycle, the framer alarm criteria, classification, the receive FIFO class drop and admission, the SDRAM slot layout, what each domain's reset does, and the budgets, with assumed figures marked.
- The Murphi models of the profile handshake, the run-list protection and the queue pointer pipeline pass, and each old or simplified rule gives its counterexample, which the host and queue testbenches replay (`make model`).
- The bit-exact model meets every bar of the full fade on all 16 circuits: no slip, no overrun or underrun, settled within 0.057 ppm of the source, at most 0.082 UI of output phase move per step, and slip-free service 2.80 ms after the link returns. The recovery channel RTL matches the model in every cycle of the short fade and the directed cases, and in the full fade co-simulated at e06d114 with the tracker's keep bound, at e092659, and at ac43d0b with the residual taken against the current timeline (2 x 1,125 million cycles each, no mismatch; at ac43d0b worst settled error 0.070 ppm, phase move 0.082 UI, service 2.80 ms after the link; fade records).
- The frame tracker takes each residual against the current timeline, so a correction reaches the next frame and its fast gear settles (DR-32): the far reset cases pass at the unit and two-image levels, with one loss of frame at the restart and AIS removed 3.4 ms after it, and the model's far-reset scenario loses frame 19 times with the earlier rule and never with this one (model record of ac43d0b).
- A mode written to an enabled circuit is taken, and the device holds the circuit out of its loop for 25 frame ticks (3.000 to 3.125 ms): the model scenario settles within 0.211 ppm with the integrator at 17.8 ppm, and winds up to 370.6 ppm without the hold (model record of 4cbaf6b); the directed co-simulation case matches the model in every cycle.
- Sixteen E1/DS1 framers monitor every line input and egress stream: E1 FAS/NFAS, CRC-4 multiframe, E-bits, RAI, AIS and LOS, DS1 ESF with CRC-6 and SF, yellow, AIS and LOS. The framer bench raises and clears every alarm on sixteen lanes against a sink framer written from the criteria, with times and counts as planted, and catches 16 of 16 planted faults (framer test plan). The two-image bench with framed lines on all 32 circuits saw no alarm, CRC error or slip from either image's framers or the sinks after acquisition through four steps at each end (framer test plan, `tests/framer/run.sh top`). Directed cases through the images raise and clear line faults with their times, counters, events and interrupt checked, and E1 loss of frame by FAS errors and E1 AIS and RAI pass (framer test plan, `tests/top_faults/run.sh`).
- The host counters are in block RAM, fed by increments on seven streams, with a SNAPSHOT by epoch and background sweep and every read answered 5 cycles after it is issued (DR-2 kept at 10 MHz with the slowest phase). The host unit fell from 8,178 to 4,977 LUT4 out of context (host run record).
- The register map takes ten profiles without overlap (`PROFILE_BYTES` moved to 0x0040), and has the Ethernet, MDIO, PHY, queue, egress and circuit-event registers and the link, restart, container and fill counters per circuit.
- The gigabit MACs receive and send RGMII at 1000 Mb/s with FCS, length and RX_ER checks, classification by PCP, DSCP or port default through host maps, the receive FIFO's class drop (DR-1), store-and-forward transmit from an 8 KB FIFO that holds a radio frame's Ethernet bytes, and a clause 22 MDIO master. The MAC testbench passes 8 of 8 tests and catches its planted faults (Ethernet test plan).
- The queue unit follows the Murphi-checked pipeline, admits against per-class thresholds (DR-10: class 0 refused at its threshold while class 7 is admitted), keeps class 7's whole ring, encapsulates in GFP-F and delineates at the far end; its testbench with the real SDRAM controller and our part model passes 8 of 8, including the three counterexample replays and a `mem_clk` reset in mid-traffic with every lost frame counted (DR-9). After a third attempt at its size the queue unit takes 4,061 LUT4 and the SDRAM controller 714 (two per CCU2C, each synthesized alone), 4,775 together against the customer's 4,800, at 104.4 to 110.8 MHz on `core_clk` out of context (queue run record).
- The SDRAM controller runs the power-up sequence, refresh, one row per slot with bursts of eight and the next row opened during the current bursts, and lets reads pass queued writes. Our SDRAM part model checks tRCD, tRP, tRAS, tRC, tWR, tRRD, tMRD, the refresh interval, CAS latency, bank state and data cycles, and each check fires on its own planted fault. Bus efficiency is 96.6 to 97.3% at 1,518 bytes against 70% (SDRAM test plan). The SDRAM interface budget sets the clock phase at 187.5 degrees from assumed figures (SDRAM note).
- Two complete images at the pins pass the short case with profile steps up and down and a link loss, the far core reset case, and the run-list mismatch case (DR-7: mismatch alarmed at both ends, steps refused, no bit error).
- Ethernet at the top level, two complete images at their pins with PHY and SDRAM part models: the CI smoke case delivers every frame of both ports bit-exact and in order through a PHY receive reset in each image, with the next preamble in the first cycle after it and the counters equal. The short case (the circuits' steps and link loss, with a reset of `mem_clk`, `eth_tx_clk` and each PHY receive domain inside line-rate traffic) meets every circuit verdict and every Ethernet check but the refusal count order, which is a listed miss (Ethernet test plan). The full-length runs at ad07b75 and 230db3b took every one of 14 steps each way through all eight profiles with no circuit violation and no frame of any class lost, refused or dropped, every class 6 and 7 frame delivered, exactly the profile's Ethernet bytes in every radio frame of every window, 94.6 to 100% of them frames while queued, and the SDRAM writing 1.94 Gb/s and reading 0.39 Gb/s at line rate on both ports without a refusal (2.33 Gb/s served, above the 2.24 Gb/s of 70% efficiency); both verdicts read the counters before the queues had drained (full-length Ethernet run record). Frames reach the recovery channel at least 195 cycles apart in both benches.
- Line coverage from the CI testbenches: 97.2% of the 4,096 measured lines of `rtl/` at commit 969b86d (every unit at 91.9% or more, `make coverage`, 48 minutes), against the release's 90%, with every uncovered line read and listed (coverage record).
- The whole design synthesizes and packs for the LFE5U-85F CABGA381 in CI, and every pin has its site and I/O standard, checked against the Trellis database.
- The whole design, with the framers, MACs, queue unit and SDRAM controller, places and routes on grade 8: seed 2 at 57ecb0c meets every clock (`core_clk` 78.2 MHz against 75, `mem_clk` 124.9, the receive clocks 147.8 and 149.7, `eth_tx_clk` 179.2), with 44,298 logic cells, 106 block RAMs and 166 I/O cells (place-and-route record of 57ecb0c), as did seed 4 at 8ffaf80 (76.0 MHz), seed 2 at ad07b75 (80.8 MHz) and seed 4 at ff61a73, whose bitstream packs. Each new unit was timed out of context first, a third above its clock on grade 8 (framers 120.6 MHz, MACs 167 MHz on every clock, queue unit 109 MHz, SDRAM controller 157 to 170 MHz, host 111.4 MHz; run records in `runs/ooc/`).
- The recovery channel meets its grade 7 aim out of context, 102.2 to 109.9 MHz on three seeds against 100 MHz with the residual against the current timeline (ac43d0b), and the full fade co-simulated on that commit matches the model in every cycle with every bar met (fade record of ac43d0b).

**Open**

- Ethernet at the top level: `make eth-long` fails, because both full-length runs read the counters while frames were still queued. The verdict now waits for the queues to drain (17bc363), which a short variant shows, and the full-length case has not been run with it. A check of the class refusal order in time is not written.
- Directed line fault cases through the images (`make long`, about an hour): E1 framing errors and E1 AIS and RAI pass; E1 LOS after a stopped clock, DS1 AIS, DS1 LOS and the E1 and DS1 CRC cases are listed misses; ESF yellow, SF, E1 basic frame and the 915-of-1,000 rule are not covered at the top level, and the bench forces `second_tick` inside the images.
- Grade 7 is not closed. The first whole-design run (57ecb0c) missed `core_clk` at 67.6 MHz on the mapper's issue test and run-list walker, now split by a register slice (8ffaf80) but not yet placed, and `eth0_rxc` at 124.2 MHz on a MAC receiver placed far from its pins; two of four seeds did not converge in placement and one did not finish routing (grade 7 record of 57ecb0c). Out of context on grade 7 the mapper reaches 97.4 MHz with the slice, short of the flow's third of margin.
- The release bar on grade 8 is not met: the committed seed (seed 1) did not converge in placement at 57ecb0c and did not finish routing at ad07b75 and b44c152; it met every clock at f7c34ea only. The worst path of every routed seed from ad07b75 to 57ecb0c was the mapper's walker, split at 8ffaf80, where seed 4 meets every clock (`core_clk` 76.0 MHz) and the committed seed was still routing; the worst paths there run through the queue manager's shared total adder (14.35 ns) and the counter bank's grant into an event collector (13.16 ns) (place-and-route record of 8ffaf80).
- The ten-profile build has been run out of context for the mapper, table and demapper only.
- Release items not done: the smoke test on the synthesized netlist, I/O timing checked against the budgets, and hold analysis.

## Known issues

Each line gives the issue and its cause.

- Listed miss `top_eth/short`: the verdict's check that refusals do not grow with the class compares counts. Image A's `mem_clk` reset backs its receive FIFOs up for about 200 us, and the specification's ladder, whose thresholds for classes 0 to 6 lie 192 bytes apart, then refuses those classes alike and keeps class 7, so their counts differ by one either way (4, 4, 4, 3, 4, 3, 3, 0). Every other check of the case passes. A check of the refusal order in time is not written.
- Listed miss `link_loop`: one inverted bit on a lane gives five 8b/10b disparity errors where the bench allows one to three. Frames and data are unaffected; the cause in the receiver's disparity tracking is not found.
- Listed misses `top_faults/e1_los`, `top_faults/ds1_ais`, `top_faults/ds1_los`, `top_faults/e1_errors` and `top_faults/ds1_errors`: after a stopped line clock returns the E1 monitor has not realigned 3.2 ms after LOS clears; after AIS the DS1 monitor takes a false phase and counts four framing errors against the sinks' two; three framing errors are counted across DS1 LOS; and the far sink sees three times the planted payload errors in the CRC cases. Only the false phase has a known cause.
- Listed misses `queue_review/reset_write_core_alone` and `queue_review/ready`: with `core_clk` reset and `mem_clk` left running during an SDRAM write, the controller takes words from the emptied write-data FIFO. The top level resets `mem_clk` with every `core_clk` reset, so the case is outside the design's reset tree; these runs and `reset_read_core_alone`, whose outcome moves with the reset's cycle, run with `make long`, not in CI.
- The host unit takes 4,977 LUT4 out of context (4,735 in the whole design) against the customer's 2,600, and six block RAMs against four. Two attempts so far: counter copies and widening in flip-flops (8,178), then counters in block RAM (4,977). The per-circuit read registers and the read multiplexer of the other registers remain; CIRCUIT_FREQ and CIRCUIT_ERROR in distributed RAM would save about 900.
- The queue unit with the SDRAM controller takes 4,775 LUT4 against the customer's 4,800 when each part is synthesized alone, 25 below it and within the synthesis count's run-to-run spread of about 50; counting the LUT sites of its 52 DPR16X4 as nextpnr places them, it takes 5,379, 579 over. What remains is the word-wide CRC-32 (222 LUT4), the four header checks (123), the descrambler seed selection (about 129), the encapsulator's packer and the four crossing FIFOs (about 290). Its lost-frame counts go out one class a cycle from two cycles after a ring loss and a damaged-frame count can wait behind them; that no second loss or damaged frame arrives meanwhile is argued, not tested. The modem link takes about 2,840 against 2,400. The recovery channel uses 65 block RAMs against 64.
- The prefetch credit is counted in frames, so at profile 0 with 2,000-byte class 0 writes beside small class 7 frames 29% of the Ethernet bytes are still idles while frames are queued (queue note). With the top-level mix of lengths 0 to 5.4% of them were idles while queued, at every profile (full-length Ethernet run record of ad07b75).
- DS1 framing: the shared parallel search serves one hunting monitor at a time, so a waiting monitor falls back to its own search (up to 1.9 s for ESF on random payload); payload that imitates the framing pattern gives false ESF alignments, which are lost within a few framing bits and can raise a service fault on a clean egress line once the monitor is armed. E1 realignment lags the sink's by 2 to 10 frames on random payload.
- The event collectors keep one pending flag per input, and their rate argument leaves out the time an input waits for its channel, so a burst of bad control words during link error reports can merge several events into one count (DR-29, open).
- A counter report lost in a MAC report FIFO at a reset can leave a frame counted neither as sent nor as lost.
- GFP: after a resync, the first frame can still be lost when payload passed unseen before idles or when a frame header is found directly behind noise; false headers found in hunt reach the transmitters and are dropped by FCS as far-end FCS errors.
- SDRAM efficiency is 64% at 64-byte frames, so with both ports at line rate in small frames the receive FIFOs' class drop sheds the difference.
- The SDRAM clock phase, the controller's read delay and the RGMII capture rest on assumed I/O, board and part figures; nextpnr does not time I/O. The SDRAM part figures are those typical of an 8M x 32 part and were not read from its data sheet here.
- Place and route: `core_clk` margins on grade 8 are thin (78.2 MHz on the one routed seed at 57ecb0c, 68.4 to 80.8 MHz on the seeds routed since ff61a73). Seeds whose placement leaves `core_clk` below about 60 MHz before routing congest the router, which then runs for hours without finishing (five seeds stopped this way at b44c152 and 57ecb0c on both grades); we have not found the cause. The static placer fails to converge on some seeds with a block RAM overlap that stays at 15.1 to 19.6%; `flow/pnr.sh` stops such a seed at 2,000 iterations and reports it. The run at ad07b75 printed a stale report for a stopped seed; the flow now removes each seed's outputs first.
- Grade 7: the recovery channel's margin on seed 3 is 4.3% above 100 MHz, within the spread between seeds; preparing the landing tests a stage early gained nothing. Yosys turns a LUT RAM read with a bypass in front of its register back into an unregistered read, which could happen elsewhere in the design. The committed recovery cases do not reach the new history bypass; a probe that does is kept outside the suite.
- nextpnr 0.11.1 gives no hold analysis for ECP5, so hold is not checked. The asynchronous reset crossings show as unconstrained paths in its report, and the routed delays are read per pair of domains, not crossing by crossing.
- `ref_clk` is on G2 (PCLKT6_1) instead of the plan's P3, which the database gives as a PLL input only. PLL A takes its reference over general routing; its jitter is not characterized.
- A far end that restarts within 32 frames of its own first frame is not seen as a restart; in the model this gives a one-frame discontinuity on every circuit without AIS, a limit of the specification's demapper rule. The tracker RTL relies on the specified 195-cycle frame spacing for its timeline term; the benches measure the spacing, and the design does not check it. `tests/top/tracker_replay.py` still replays the earlier residual rule by default. A far end that restarts before its count passes about frame 32 is not found. The tracker's keep bound acts only at the anchor, so an announcement taken in hunt after a far restart is compared with the old switch and ignored until the next announcing header.
- Control words: one message is in flight at a time, so a modem that never acknowledges blocks the next one. The duplicate filter keeps only the last sequence number, so a modem restart can drop one message.
- What the modem does after 16 or more bad headers on the link during a countdown is not specified; the design assumes it sees at least one good announcing header.
- The Murphi handshake model is cut to two profiles, checks liveness only without link loss, models frame numbers as distances and delivers control words and headers without delay. The run-list model covers one direction and one list. The queue model moves whole frames, takes a memory reset as one step and assumes in-order execution of commands, which the controller's reads ahead of writes no longer follow (argued in the SDRAM note, model not rerun).
- The model's phase moves are resolved to one clock cycle (0.027 UI at E1), and steps within 10 ms of a link loss are left out of the phase bar. The fade scenarios ran at a +100 ppm far reference only.
- The top-level testbench does not check the 1 UI phase bar or 1 ppm settling (the model and co-simulation do), checks service return only out to 4 ms, and reaches the recovery channel by instance name.
- The ECP5 cell models support integer CLKDIVF ratios only, no dynamic PLL phase and no IDDRX2F word alignment (they stop the simulation if used), lock the PLL after 64 reference cycles and give DELAYG nominal 25 ps taps.
- The unit-level core bench (`tb_core`) shows one slip on each B-to-A DS1 circuit around image A's own core reset, with the earlier and the current tracker rule alike; the bench does not count slips there, and the cause was not looked for.
- Line coverage was measured at 969b86d, before the Ethernet core and two-image Ethernet benches joined CI, so the Ethernet frame path counts only from the unit benches there. Verilator 5.046 gives no hit to many lines inside function bodies.
- `flow/pincheck.py` reads only one-port-per-line ANSI port lists and cannot check that `ref_clk` reaches a PLL.
- The out-of-context scripts (`flow/ooc_*.sh`) repeat the same synthesis and place-and-route steps, the two-image benches repeat their board wiring, and the units repeat their port lists across the hierarchy; `duplicates` lists them.
- The transmit FIFOs hold 8 KB each, so that a radio frame's Ethernet bytes handed over at a word a cycle never drop a frame there; the MACs take 16 block RAMs against the customer's 12.
- `rings_ready` (`SYSTEM_STATUS` bit 3) rises about 1 us after reset, while the SDRAM's 200 us power-up still runs, so frames offered in that window back up and are refused by class.
- The SDRAM, queue and queue review benches run the SDRAM clock at 270 degrees on bare pins; only the Ethernet core and two-image benches run the shipped 187.5 degrees with the budget's pad and board delays. The simulation cells have no setup or hold, so the simulated margins are not timing margins.
