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
| `pincheck` | the pin-plan check against the Trellis database and its bad plans, and a routed pad-layer slice that shows each PLL's reference on its dedicated input |
| `smoke` | a short four-state Icarus run of the top level with our ECP5 cell models, and the check that none of its 112 output bits is unknown after reset, with a planted x it must catch |
| `model-test` | unit checks of the bit-exact recovery model, its planted-fault scenarios and the short fade |
| `units` | testbenches of the crossing FIFO, link, codec, line ingress, mapper and demapper, the circuit loop, and the testbench models' self-checks |
| `recovery` | the recovery channel's RTL against the model in every cycle: the short fade and the directed cases |
| `host` | SPI, register bank and profile handshake testbenches with the Murphi counterexamples replayed, and the counter bank tests |
| `top` | two complete images back to back through the modem and radio model, at the pins: the short case, a far core reset and a run list that differs at the far end |
| `synth` | Yosys `synth_ecp5` of the whole design and `nextpnr-ecp5 --pack-only`, and the planted hold cases, each of which the hold check must judge as planted |
| `mutants` | every planted fault of `tests/mutants.tsv` and the unit benches' planted faults, each of which its check must catch |
| `planted` | the SDRAM, queue, queue review and MAC benches' planted faults, each of which its check must catch |
| `sdram-tests` | the SDRAM part model's self-test and the SDRAM controller testbench |
| `queue-tests` | the queue unit testbench with the Murphi counterexamples replayed, the queue bring-up bench and the design review's queue tests within the design's reset tree |
| `framer-tests` | the sixteen-lane framer bench on framed E1 and DS1 lines |
| `eth-tests` | the MAC testbench with RGMII PHY models, with each unit's counter stream across a `core_clk` reset, and the Ethernet core bench (both MACs, queue unit, SDRAM controller and our SDRAM part model with the budget's pad and board delays, looped through its own mapper stream) |
| `top-eth` | two complete images at the pins with RGMII PHY models and SDRAM part models: frames of both ports delivered bit-exact and in order through a reset of one PHY receive domain in each image, with the next preamble in the first cycle after it, and the design's counters over SPI equal to the offered frames; and two `core_clk` resets of one image, the second while counts wait on its MACs' streams, after which every port counter must read 0 |

A test that fails for a known fault of the design stays in and is listed in `tests/known_misses.txt` with its cause. The runners report it as a miss, never as a pass, and fail if a listed test passes. The current misses are in the known issues below.

Full-size runs are make targets outside CI: `make model` (Murphi models, needs the Debian package rumur), `make fade` (full-length fade, model and co-simulation, about 1.5 to 2 hours), `make long` (the long two-image case, the two-image link state and control word repeat cases, the framer long and two-image runs, the line fault cases through the images, the two-image Ethernet short, overload, prefetch and rings ready cases, all the queue review cases, the host's and the framers' planted faults, and the repeated E1 searches of `tests/framer/e1_search.sh`), `make eth-long` (the full-length two-image Ethernet run through a fade of all eight profiles with throughput windows, about 2.5 hours), `make ooc` (each unit out of context), `make pnr` and `make pnr-grade7` (place and route of the whole design on four seeds, each stopped after 60 minutes, then the worst endpoints of every clock, hold, clock crossings and I/O budgets from the routed delays, 20 and 22 minutes at afaea67 beside each other), `make netlist-smoke` (the smoke case on the synthesized netlist), `make coverage` (line coverage of the RTL from every CI testbench). `make results` runs all of them from the committed files. The build folder is `build/`.

Every check was seen to fail once on a bad input: planted faults in copies of the design (`tests/mutants.tsv`, the unit benches' and the host bench's own lists, the co-simulation's self-test), bad pin plans, bad case files and old rules put back in the models. The test plans and run records say how.

## Documents

| Document | Contents |
|---|---|
| Downpour TDM specification (`doc/specification.rst`) | every number and rule of the design: profile ladder, radio frame, link, handshake, tracker, buffers, NCOs, filter engine, framers, Ethernet path, resets, budgets, assumptions |
| Downpour TDM interface (`doc/interface.rst`) | pins, SPI frame, register map, counters, interrupts, the outcome wherever requests meet |
| Pin and bank plan (`doc/pin_bank_plan.rst`) | every pin with its bank, standard, drive and pull, bank voltages, clock inputs and the PLLs they reach, reserved pins |
| Clock and reset plan (`doc/clock_reset_plan.rst`) | clocks, resets and their order, and every clock crossing with its synchronizer and bound |
| Floorplan (`doc/floorplan.rst`) | block RAM sites and placement regions with their reasons |
| I/O timing budget (`doc/io_budget.rst`) | SDRAM, RGMII, modem link, SPI, MDIO and line port budgets from the routed design, assumed figures marked |
| Design review (`doc/design_review.rst`) | every finding with its severity, fix and covering test |
| Unit notes (`doc/design/`) | pins, clocks and resets; hold timing; modem link; circuit path with its counters and far restart; recovery channel RTL; host unit and its counter bank; line framers; Ethernet MACs and MDIO; queue unit; SDRAM controller and interface; the profile handshake and queue pointer pipeline as model-checked; the recovery model and fade scenario; recovery channel changes; frame tracker loop delay |
| Test plans (`doc/verification/`) | recovery co-simulation, circuit path and top level, host unit, framers and counter bank, Ethernet path, netlist smoke, line coverage |
| Run records (`runs/`) | every run that decided something, with report excerpts and placement pictures |

## Status

Figures below name the commit or run record they come from. CI (`make test`, all sixteen stages) passed with an empty HOME on a clean clone of 0f4a144 in 11 min 9 s on an otherwise idle machine (and at afaea67, whose RTL is the same, in 12 min 40 s beside both place-and-route runs); the commit after it changes this README only. The two-image cases `short_latency`, `idle_error`, `receiver_reset`, `rings_ready`, `prefetch`, `long` and the overload cases, and `make eth-long`, last passed before the control copy repair of 833da8b and were not run on it; `repeat_hold` passed at 1ada979, whose link RTL is the current one. At afaea67, whose RTL adds the frame event stream's register slice and the demapper's copy of the circuit modes, CI, the netlist smoke test, the out-of-context circuit units and place and route on both grades were run; `make long`, `make fade`, `make eth-long` and `make coverage` were not.

**Met**

- The specification fixes the profile ladder, the radio frame, header, containers and run lists, the GFP-F style encapsulation, the modem link and its control words, the profile handshake with run-list protection, the frame tracker, the elastic buffers, the NCOs and the filter engine to the cycle, the framer alarm criteria and reframe times, classification, the receive FIFO class drop and admission, the SDRAM slot layout, what each domain's reset does, and the budgets, with assumed figures marked.
- The Murphi models of the profile handshake, the run-list protection and the queue pointer pipeline pass, each old or simplified rule gives its counterexample, which the host and queue testbenches replay, and the queue model now lets the controller run a read ahead of a queued write of another slot with the same 238,049 states, and the queue bench replays the counterexample of that rule broken (`make model` at 70620a6: every run within the 300 s limit with two threads, 82 s in all; bd22e11).
- The bit-exact model meets every bar of the full fade on all 16 circuits: no slip, no overrun or underrun, settled within 0.057 ppm of the source, at most 0.082 UI of output phase move per step, and slip-free service 2.80 ms after the link returns. The recovery channel RTL matches the model in every cycle of the short fade and the directed cases, and in the full fade co-simulated at e06d114, e092659 and ac43d0b (2 x 1,125 million cycles each, no mismatch; at ac43d0b worst settled error 0.070 ppm, phase move 0.082 UI, service 2.80 ms after the link; fade records). Since ac43d0b `rtl/recovery` changed only in b11ee7e, where each elastic buffer takes its write from registers of its own in the same cycle, and the short fade and the directed cases match the model in every cycle on it; the full fade was not run again.
- The frame tracker takes each residual against the current timeline (DR-32): the far reset cases pass at the unit and two-image levels, and the model's far-reset scenario loses frame 19 times with the earlier rule and never with this one (model record of ac43d0b). A mode written to an enabled circuit is held out of its loop for 25 frame ticks (model record of 4cbaf6b).
- One-way circuit delay at the pins, by numbered markers in the line data: 2.119 ms A to B and 2.817 ms B to A at profiles 0 and 7 and across both steps, against the specification's 10 ms (circuit test plan, 0337ebc).
- Sixteen E1/DS1 framers monitor every line input and egress stream, every monitor searching at once: E1 follows every phase of the double frame and aligns at exactly the bit and on the phase that G.706 over every phase with the specification's search limit gives: on the true FAS word by the 1,030th bit, or at the bit where a phase that matched every check by chance fails, and never on such a phase; where the payload imitates the FAS in every double frame, on either of the two steady phases by the 16,384th bit (specification, Line framers; at 1839086, 11,520 searches of `tests/framer/e1_search.sh 24` over 15 NFAS contents and 2,560 of the framer bench's `e1_random` and `e1_spare_bits`, all on the true phase at the due bit, 25 of the 9,216 with Sa8 at 1 beyond 1,030 bits, and 1,536 searches of the script's two steady imitations and 1,280 of the bench's `e1_steady`, all at the due bit and phase, the slowest at bit 16,133; at 987cfd6 no search on a steady imitation aligned), SF within 4,632 bits, and ESF within 31,266 bits (44,776 with a steady imitation of the FPS pattern), because each ESF candidate must pass two CRC-6 checks; sixteen clean lanes with imitating payload raise no alarm, with all sixteen searching at once from reset and after a link return, and the 915-of-1,000 CRC-4 loss falls at its computed bit (framer test plan, e9a4d6a). The framer bench raises and clears every alarm on sixteen lanes and catches its planted faults. The two-image bench with framed lines on all 32 circuits saw no alarm, CRC error or slip after acquisition through four steps at each end (`tests/framer/run.sh top` from clean archives of b62e5ad, 0deac0c and 1839086, 60 ms).
- The host counters are in block RAM, fed by increments on seven streams through register slices, with a SNAPSHOT by epoch and background sweep and every read answered 5 cycles after it is issued (DR-2 kept at 10 MHz with the slowest phase). The event collectors add up events that wait for their channel (DR-29): at the fastest event rates every event is counted (counter bank test `collectors`, c3fbd4d). The interface note gives the outcome wherever requests meet, and the host bench checks three of them (host test plan).
- The gigabit MACs receive and send RGMII at 1000 Mb/s with FCS, length and RX_ER checks, classification, the receive FIFO's class drop (DR-1), store-and-forward transmit from an 8 KB FIFO, and a clause 22 MDIO master (Ethernet test plan).
- The queue unit follows the Murphi-checked pipeline, admits against per-class thresholds (DR-10), keeps class 7's whole ring, encapsulates in GFP-F and delineates at the far end. The SDRAM controller runs refresh, one row per slot with bursts of eight, lets reads pass queued writes, and defends itself against a `core_clk` reset alone, so the queue review cases `reset_write_core_alone` and `ready` pass (4fcb8b5). The SDRAM, queue and queue review benches run the shipped 187.5 degree SDRAM clock behind the budget's pad and board delays (93a8704), and a phase far off fails them. Bus efficiency is 96.6 to 97.3% at 1,518 bytes against 70% (SDRAM test plan).
- Two complete images at the pins pass the short case with profile steps up and down and a link loss, the far core reset case, the run-list mismatch case (DR-7) and the delay case, and in `make long` the short case with its latencies applied (0.30 to 0.95 ms by profile).
- The modem link at the pins: one inverted bit in an idle column and a 5 us reset of the modem receiver alone cost no loss of frame, AIS or slip on any circuit (two-image cases `idle_error` and `receiver_reset`), a core reset with the forwarded clock stopped leaves `clock_lost` set, every transmitter reset keeps each lane's running disparity, and `rings_ready` stays 0 until the SDRAM's power-up has ended (run record of the link repairs at 907fc40; DR-41 to DR-45). At most one copy of a control word waits in the transmit crossing, followed until the transmitter has taken it, so copies leave at least 8 us apart even when frames hold them, none leaves after its `ACK`, and at most one per message is dropped and counted at its `ACK` (unit bench `link_repeats` with an `ACK` withheld across three frames, and two-image case `repeat_hold` with the modem holding its `ACK` for 440 us, at 1ada979: closest copies 8.12 us apart, repeat counter up by 24 for 23 copies sent again; DR-44).
- Ethernet at the top level, two complete images with PHY and SDRAM part models: the CI smoke case delivers every frame of both ports bit-exact and in order through a PHY receive reset in each image with the counters equal, and the short case meets every circuit verdict and every Ethernet check but the refusal count order (listed miss). `make eth-long` passes at 601b969, whose Ethernet path is the current one: 14 steps each way through all eight profiles with no circuit violation, every offered frame delivered and none refused or lost in any class, the counters read once the queues drained and equal to the scoreboard, exactly the profile's Ethernet bytes in every radio frame of every window (96.1 to 100% of them frames while queued), and the SDRAM writing 1.947 Gb/s and reading 0.390 Gb/s at line rate on both ports with data on 73.0% of its cycles (full-length Ethernet run record of 601b969). The modem latency of that case is 0.3 ms at every profile (known issues).
- Counters across a `core_clk` reset: a count waiting on a MAC's counter stream when the reset begins is lost with the bank's own reset, as every other count is. The MAC test `core_reset_counts` holds each kind of a unit's count at a reset, and the two-image case `core_reset` resets image A twice over SPI, the second time while counts wait on both receivers and a transmitter, and reads all 52 of its port counters at 0 (eb4adbe); a receiver or transmitter that keeps `count_valid` through the reset fails both (octets received 128, octets sent 64 in the two-image case).
- Overload at the pins (`make long`): the two-image case lowers the class thresholds over SPI and offers more than the radio carries at a low profile and across a step down, and every admission and receive FIFO decision is judged when it is made against the ladder and the occupancy. Class 0 was refused from 519 slots in use (threshold 512) and class 1 from 1,033 (1,024), no higher class was refused, every class 6 and 7 frame was delivered, and the counters equal the scoreboard; with a `mem_clk` reset under load the receive FIFOs refused classes 0 to 6 in order and never class 7. A planted wrong ladder fails it (Ethernet test plan, 0337ebc).
- The smoke case passes on the netlist that `synth_ecp5` gives for the whole design, checked at the pins only (clocks, SPI reads, a soft reset seen at CKE, loss of the forwarded clock, a board reset), and no output bit of the top level is unknown after reset on the RTL (7,826 checks, in CI) or the netlist (60,444 checks); only `sdram_dq`, `eth_mdio` and `host_miso` float, as z (netlist test plan, run record of the netlist smoke test at afaea67, 22 minutes on a shared machine).
- Place and route on grade 8 (`make pnr` from a clean archive of afaea67, place-and-route record of afaea67): all four seeds meet every clock with no router stall, the committed seed 3 with `core_clk` at 88.8 MHz against 75, `mem_clk` 128.2, `eth_tx_clk` 189.7, receive clocks 163.3 and 171.9, modem word clocks 98.9 and 102.5, and seeds 2, 1 and 4 with `core_clk` at 90.8, 91.6 and 90.7 MHz. Hold from the routed delays passes on all four (worst 0.074 ns within a clock, with the assumed skew of the primary network), all 169 clock crossings of the committed seed are within their bounds, every interface budget has a positive margin, and the committed seed's bitstream packs. The floorplan fixes every block RAM's site, so the static placer converges on every seed (DR-33), and the worst paths of 8ffaf80 and those that followed are gone (DR-34, DR-48). Each unit changed since f688d6b stays about a third above its clock out of context on grade 8 (demapper 128.3 MHz at afaea67, framers 108.5 at 1839086, link control 115.2 at 1ada979, link receiver 110.0 on its 62.5 MHz clock, recovery channel 126.9 at b11ee7e; out-of-context records).
- Place and route on grade 7 with the same pins, rates and RTL (`make pnr-grade7` from a clean archive of afaea67, grade 7 record of afaea67): all four seeds meet every clock with no router stall, the committed seed 3 with `core_clk` at 77.0 MHz against 75 and `mem_clk` at 112.1 against 100, seeds 2, 1 and 4 with `core_clk` at 75.0, 77.9 and 79.5 MHz; hold passes on all four (worst 0.108 ns within a clock), all 169 crossings of the committed seed are within their bounds, every interface budget is positive, and the committed seed's bitstream packs. At 1839086 the committed seed missed `core_clk` (72.5 MHz) on the demapper's stamp path and `mem_clk` (99.7 MHz) on the queue unit's memory reset; the demapper, the host bank with its counter slices and that reset flip-flop now have regions (floorplan note), the frame event stream a register slice, and the demapper a registered copy of the circuit modes (DR-48).
- Each PLL takes the 25 MHz reference on its own dedicated input (DR-36): PLL A at the upper-left site on A4, PLL B on G2, shown on a routed pad-layer slice in CI (pins, clocks and resets note).
- I/O timing is budgeted from the routed design for every interface (I/O budget note): the RGMII receive hold was 0.397 ns short because the DELAYG cells were built with no taps, now set outright (DR-37); on the committed seed the narrowest margin is the SDRAM read hold, 0.064 ns, with the assumed part and board figures.
- Line coverage from every CI testbench, the Ethernet core and two-image Ethernet benches included: 97.3% of the 4,172 measured lines of `rtl/` at 616d97c, every folder above 92%, and each of the 112 uncovered lines read: 67 in function bodies that Verilator does not credit, 4 default arms of complete case statements, one asynchronous reset release, and 40 on rare fault paths that no CI bench reaches (coverage record of 616d97c).

**Open**

- The release is not tagged: the ten-profile build follows.
- Line faults through the images (`tests/top_faults`, `make long`): every case passes from a clean archive of 1839086, with the E1 search limit: `e1_framing` (53 checks), `e1_ais_rai` (52), `e1_errors` (80), `ds1_errors` (78), `e1_los` (49), `ds1_ais` (26), `ds1_los` (47), `basic_sf` (152) and `ds1_esf_yellow` (28), and the four bad inputs fail as they must (`tests/top_faults/run.sh all`, 13 passed); the same nine passed at b62e5ad and 0deac0c. The CRC cases showed three payload errors per planted error at the far sink because the sinks check the PRBS against the bits they receive, so one flipped bit counts at itself and again 14 and 15 bits later; a bit-by-bit trace, now a standing check, found the circuit path carries exactly the planted bits. The 915-of-1,000 rule is checked in the framer bench only (its top-level case needs 6 to 11 hours). The bench no longer forces `second_tick`: it sets each register bank's prescaler to the last cycle of its second, and `SECONDS` equals the ticks given.
- The ten-profile build has been run out of context for the mapper, table and demapper only.

## Known issues

Each line gives the issue and its cause.

- Listed miss `top_eth/short`: the verdict's check that refusals do not grow with the class compares counts. Image A's `mem_clk` reset backs its receive FIFOs up for about 200 us, and the specification's ladder, whose thresholds for classes 0 to 6 lie 192 bytes apart, then refuses those classes alike and keeps class 7, so their counts differ by one either way (4, 4, 4, 3, 4, 3, 3, 0). Every other check of the case passes. A check of the refusal order in time is not written.
- A listed top-level line fault case that fails in acquisition is reported as a miss rather than a failure, and the bench's prescaler write leaves the count to 75 million unexercised.
- Latency lines at time 0 of the two-image cases are overwritten by the modem model's start-up, so `short`, `long` and the two-image Ethernet cases run at 0.3 ms in every profile, not at the latencies they name. `top_short_latency` (`make long`) applies the short case's latencies after start-up and gives service 4.5 ms after the link returns, because at 0.95 ms of latency the far tracker anchors about 1 ms later than at 0.3 ms.
- The host unit takes 4,764 LUT4 out of context at d1beeef (5,059 in the whole design at afaea67, with the counter stream slices and the event collectors' counts) against the customer's 2,600, and six block RAMs against four. Two attempts so far: counter copies and widening in flip-flops (8,178), then counters in block RAM (4,977). The per-circuit read registers and the read multiplexer of the other registers remain; CIRCUIT_FREQ and CIRCUIT_ERROR in distributed RAM would save about 900.
- The queue unit with the SDRAM controller took 4,775 LUT4 against the customer's 4,800 when each part was synthesized alone, before the controller's reset defence (572 LUT4 alone, 18 more) and this round's register slices; in the whole design at afaea67 the unit row counts 5,203 (4,932 at f688d6b); counting the LUT sites of its 52 DPR16X4 as nextpnr places them, it took 5,379 at f688d6b, 579 over. What remains is the word-wide CRC-32 (222 LUT4), the four header checks (123), the descrambler seed selection (about 129), the encapsulator's packer and the four crossing FIFOs (about 290). Its lost-frame counts go out one class a cycle from two cycles after a ring loss and a damaged-frame count can wait behind them; that no second loss or damaged frame arrives meanwhile is argued, not tested. The modem link takes 2,852 in the whole design at afaea67 against 2,400. The recovery channel uses 65 block RAMs against 64.
- The prefetch credit is counted in frames, so at profile 0, with port 0 sending 2,000-byte class 0 frames back to back at line rate and port 1 a 64-byte class 7 frame every 2.24 us (the case of note SDRAM controller and interface, Efficiency), 35.2% of the Ethernet bytes of the radio frames are still idles, and 33.9% over the radio frames that start while a committed frame waits, with 1,297 of 1,340 class 7 and 12 of 186 class 0 frames sent in 3 ms (two-image case `prefetch`, run record of 907fc40; the queue unit alone gives 29.2% with the mapper taking 100 Mbyte/s). With the top-level mix of lengths 0 to 5.4% of them were idles while queued, at every profile (full-length Ethernet run record of ad07b75).
- The framers take 16 block RAMs for the DS1 monitors' tables of F-bit phases, against none in the customer's table, so the design takes 122 block RAMs against the table's 124 in all.
- A counter report lost in a MAC report FIFO at a reset can leave a frame counted neither as sent nor as lost.
- Counters across a `core_clk` reset are judged at the top level in one image only (two-image case `core_reset`), with frames on its port 0 transmitter and none on port 1's, and the queue unit's lost-frame counters (0x03C0 + c) are not judged there, because the specification does not fix them across that reset. The case's timing rests on design figures (the far mapper's take of a radio frame's Ethernet bytes, about 4.9 us for an SPI write to take effect, `count_ready` back 514 cycles after the reset); its guards fail the case if they move.
- GFP: after a resync, the first frame can still be lost when payload passed unseen before idles or when a frame header is found directly behind noise; false headers found in hunt reach the transmitters and are dropped by FCS as far-end FCS errors.
- SDRAM efficiency is 64% at 64-byte frames, so with both ports at line rate in small frames the receive FIFOs' class drop sheds the difference.
- The I/O budgets rest on assumed part, board, PHY and clock network figures (clock insertion 1.2 ns primary and 0.4 ns edge, 25 ps per DELAYG tap), because the Trellis database has none of them and no data sheet was at hand; the benches model no clock insertion, so the RGMII tap count that suits the budget (49) breaks them, and 39 taps are kept with 0.578 ns of hold margin. Grade 7 budgets use grade 8 routes. The SPI chip select to MISO enable, the interrupt, the resets and the reference inputs have no budget.
- Place and route: the margins on grade 7 are small. At afaea67 seed 2 meets `core_clk` by 0.003 ns on the mapper's word to its issued byte registers (eight LUT levels from row 57 to the issued byte RAM at rows 32 to 41), and the committed seed by 2.7% on the demapper's NOM selection; on grade 8 the committed seed meets by 18%. The demapper's registered copy of the circuit modes is merged by synthesis with the recovery channel's identical copy, so the selection starts just above the demapper's region rather than inside it. Router1 stalls on some placements: from a1ac34d to 1839086 some seed stalled on nearly every run, and of two layouts probed before afaea67 each had a seed sitting at about 180,000 arcs after 1,100 s; at afaea67 all eight seeds routed within 330 s. In a stall most arcs need a rip-up and the arcs left stop falling, which is congestion that router1 does not resolve quickly, and its cause is not removed, so a change of the design can bring a stall back; each seed is stopped at 60 minutes and reported. Router2 routes the same placements in minutes but 8 to 16 MHz slower, so the flow keeps router1. The regions take LUTs by their names or their register loads, so a change of synthesis naming can move logic out of a region without any warning.
- Grade 7: the recovery channel's margin on seed 3 is 4.3% above 100 MHz, within the spread between seeds; preparing the landing tests a stage early gained nothing. Yosys turns a LUT RAM read with a bypass in front of its register back into an unregistered read, which could happen elsewhere in the design. The committed recovery cases do not reach the new history bypass; a probe that does is kept outside the suite.
- nextpnr 0.11.1's hold report is wrong on ECP5 (it misses a late capture clock and flags a late launch clock, planted cases in CI), so hold is computed by `flow/hold_check.py` from the SDF and the routed clock tree (note Hold timing). The SDF gives the primary clock network zero delay and the database has no figure for it, so the skew between two sinks is assumed by the last branch they share (0, 50, 150 or 300 ps); the worst same-clock slack, 0.080 ns on the committed seed at f688d6b (0.074 ns on seed 4), is between two quadrants and would turn negative with twice that skew. The word clock to edge clock transfer inside the x2 cells is checked by its topology only.
- Each reference pin reaches its PLL on a dedicated input, but neither PLL's input jitter is budgeted, because no data sheet figure was at hand. Each PLL's feedback runs from CLKOP over local general routing, so it does not cancel the global network's insertion delay.
- A far end that restarts within 32 frames of its own first frame is not seen as a restart; in the model this gives a one-frame discontinuity on every circuit without AIS, a limit of the specification's demapper rule. The tracker RTL relies on the specified 195-cycle frame spacing for its timeline term; the benches measure the spacing, and the design does not check it. `tests/top/tracker_replay.py` still replays the earlier residual rule by default. A far end that restarts before its count passes about frame 32 is not found. The tracker's keep bound acts only at the anchor, so an announcement taken in hunt after a far restart is compared with the old switch and ignored until the next announcing header.
- Control words: one message is in flight at a time, so a modem that never acknowledges blocks the next one. The duplicate filter keeps only the last sequence number, so a modem restart can drop one message.
- What the modem does after 16 or more bad headers on the link during a countdown is not specified; the design assumes it sees at least one good announcing header.
- The Murphi handshake model is cut to two profiles, checks liveness only without link loss, models frame numbers as distances and delivers control words and headers without delay. The run-list model covers one direction and one list. The queue model moves whole frames and takes a memory reset as one step, and covers a write queue of one entry in the controller.
- The model's phase moves are resolved to one clock cycle (0.027 UI at E1), and steps within 10 ms of a link loss are left out of the phase bar. The fade scenarios ran at a +100 ppm far reference only.
- The top-level testbench does not check the 1 UI phase bar or 1 ppm settling (the model and co-simulation do), checks service return only out to 4 ms, and reaches the recovery channel by instance name.
- The ECP5 cell models support integer CLKDIVF ratios only, no dynamic PLL phase and no IDDRX2F word alignment (they stop the simulation if used), lock the PLL after 64 reference cycles and give DELAYG nominal 25 ps taps.
- A `core_clk` reset of one image re-centers its buffers under about 2.8 ms of AIS, shorter than the DS1 AIS rule of 4 ms, so DS1 equipment after that image can see the return as one slip (specification, Resets); the core bench expects exactly that slip on each DS1 circuit toward the reset image and none elsewhere. The expectation assumes the scenario does not wait for service before it returns.
- Verilator 5.046 gives no hit to many lines inside function bodies, so 67 of the 112 uncovered lines at 616d97c are in functions that run; coverage counts the CI benches only.
- CI time depends on the host: 11 min 9 s and 112 CPU minutes at 0f4a144 and 12 min 18 s and 123 CPU minutes at 2608491, against 23 min 18 s and 247 CPU minutes at 1add895 on an earlier run, all on 15 cores with nothing else running. The longest stages at 0f4a144 were `top` (666 s), `mutants` (495 s), `framer-tests` (476 s) and `top-eth` (456 s). The cause of the difference from 1add895 was not measured, so a slower host can still put CI above its twenty-minute aim.
- `flow/pincheck.py` reads only one-port-per-line ANSI port lists.
- The out-of-context scripts (`flow/ooc_*.sh`) repeat the same synthesis and place-and-route steps, the two-image benches repeat their board wiring, and the units repeat their port lists across the hierarchy; `duplicates` lists them.
- The transmit FIFOs hold 8 KB each, so that a radio frame's Ethernet bytes handed over at a word a cycle never drop a frame there; the MACs take 16 block RAMs against the customer's 12.
- The SDRAM clock at 187.5 degrees sits 0.064 ns inside the early end of the read hold window (5.144 to 8.577 ns after `mem_clk`) with assumed part, board and clock network figures; 247.5 degrees would centre it, and the phase was not moved, because no margin is negative and the benches and the clock plan are set at 187.5. The simulation cells have no setup or hold, so the simulated margins are not timing margins.
- Requests that meet, as the RTL behaves (interface note): a write of `DOMAIN_RESET` bit 0 also releases every domain the host was holding in reset, because the core reset clears the whole register; an `MDIO_COMMAND` written while a transaction runs is dropped with no flag; a modem `REQUEST` for the profile already confirmed drops a waiting host force without a sign; `LIST_CONTROL` with both bits set unlocks or locks by the list's state, and a lock or unlock in the wrong state is ignored without a flag; `PROFILE_FORCE` bits 3:0 read back the last value written, not the waiting force. The demapper's frame-length rule can pick a list that is open for writing and read it while the host writes it, with no read-during-write protection, and a `RUN_ENTRY` read right after a write can return the old entry while the mapper holds the table port.
- The clock crossing check finds synchronizers by their names in the routed netlist, so a renamed synchronizer fails as unmatched rather than passing; the LUT RAM FIFOs' write-to-read paths have no SDF arc, so a read in the cycle after a write to the same address is not shown to be timed; the block RAM FIFOs' storage crossings are argued from the FIFO protocol.
- The overload case reaches two admission thresholds (peak 1,268 slots) and never fills a ring; both images get the same traffic. At 64-byte frames the SDRAM kept up with both ports at line rate (2.8 million frames a second per image), above the specification's budget of about 1.9 million, so the receive FIFO class drop is reached at the top level only with a `mem_clk` reset.
- In the two-image Ethernet bench, SPI commands of a case before about 0.25 ms collide with the bench's own configuration and MDIO check on the same SPI host.
- The one-way delay is measured at two modem latencies and across one step each way, not after a relock at another latency; the line sinks are unarmed in the delay case, because they would count the markers as bit errors.
- The SDRAM, queue and queue review benches simulate one set of board delays (4.5 ns out, 0.5 ns back), and the shifted clock is a delay in their board model rather than the PLL model; our SDRAM part model takes tOH as 2.7 ns where the specification assumes 2.5 ns.
- The SDRAM controller recognizes a `core_clk` reset alone by a read FIFO space of 0, which holds only while the read FIFO stays 512 words and reads are accepted only into an empty FIFO; read data of such a reset is dropped by the queue unit's stray-return rule, not by the controller.
- ESF reframes in up to 20.3 ms, or 29.0 ms with a steady imitation of the FPS pattern, which still wins one attempt in 4,096.
- E1 reframe waits past the 1,030th bit while a phase that matched both of its FAS words and its NFAS bits 2 by chance stays clean, as the specification's reframe rows allow, because within those bits the framing bits cannot tell it from the true phase: 25 of 9,216 searches with a PRBS payload and Sa8 at 1 (worst 1,794 bits), 59 of 768 with Sa4 to Sa8 at 00110 (worst 2,466), at 1839086 (line framer note).
- A payload that imitates the FAS in every double frame, such as time slot 1 at all ones (an idle channel) with Sa4 to Sa8 at 00110, is aligned only at the search limit, 15,873 to 16,384 bits (7.8 to 8.0 ms) into the search, and on either phase, because the framing bits cannot tell them apart (851 of 1,536 such searches of `tests/framer/e1_search.sh 24` took the imitation at 1839086). On the imitation the monitor reads RAI, the CRC-4 multiframe and the E-bits where that phase puts them, so with that payload it declares RAI from bit 5 of the FAS word, and an egress monitor raises a service fault on a clean path; the benches judge no CRC-4 count or multiframe there. No two-image case carries a steady imitation.
- The two-image line fault bench bounds E1 realignment at 1,030 bits, tighter than the specification, so a phase that matched by chance there would fail it; none did in its runs at 0deac0c and 1839086.
