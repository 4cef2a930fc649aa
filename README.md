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
| `units` | testbenches of the crossing FIFO, link, line ingress, mapper and demapper, and the testbench models' self-checks |
| `recovery` | the recovery channel's RTL against the model in every cycle: the short fade and the directed cases |
| `host` | SPI, register bank and profile handshake testbenches, with the Murphi counterexamples replayed |
| `top` | two complete images back to back through the modem and radio model, at the pins |
| `synth` | Yosys `synth_ecp5` of the whole design and `nextpnr-ecp5 --pack-only` |
| `mutants` | every planted fault of `tests/mutants.tsv`, each of which its check must catch |

Full-size runs are make targets outside CI: `make model` (Murphi models, needs the Debian package rumur), `make fade` (full-length fade, model and co-simulation, about 1.5 hours), `make long` (the long two-image case and the host's planted faults), `make ooc` (each unit out of context), `make pnr` (place and route of the whole design on four seeds, about 30 minutes). `make results` runs all of them from the committed files. The build folder is `build/`.

Every check was seen to fail once on a bad input: planted faults in copies of the design (`tests/mutants.tsv`, the unit benches' and the host bench's own lists, the co-simulation's self-test), bad pin plans, bad case files and old rules put back in the models. The test plans and run records say how.

## Documents

| Document | Contents |
|---|---|
| Downpour TDM specification (`doc/specification.rst`) | every number and rule of the design: profile ladder, radio frame, link, handshake, tracker, buffers, NCOs, filter engine, framers, Ethernet admission, resets, budgets, assumptions |
| Downpour TDM interface (`doc/interface.rst`) | pins, SPI frame, register map, counters, interrupts, requests that meet |
| Design review (`doc/design_review.rst`) | every finding with its severity, fix and covering test |
| Unit notes (`doc/design/`) | pins, clocks and resets; modem link; circuit path; recovery channel RTL; host unit; the profile handshake and queue pointer pipeline as model-checked; the recovery model and fade scenario |
| Test plans (`doc/verification/`) | recovery co-simulation, circuit path and top level, host unit |
| Run records (`runs/`) | every run that decided something, with report excerpts and placement pictures |

## Status

Figures below name the commit or run record they come from. CI (`make test`, all ten stages) passed with an empty HOME on commit 7a6ba5b in 9 min 34 s.

**Met**

- The specification fixes the profile ladder, the radio frame, header, containers and run lists, the GFP-F style encapsulation, the modem link and its control words, the profile handshake with run-list protection, the frame tracker, the elastic buffers, the NCOs and the filter engine to the cycle, the framer alarm criteria, classification and admission, what each domain's reset does, and the budgets, with assumed figures marked.
- The Murphi models of the profile handshake, the run-list protection and the queue pointer pipeline pass, and each old or simplified rule gives its counterexample, which the host testbench replays (`make model`, 14 runs in about 3 minutes).
- The bit-exact model meets every bar of the full fade on all 16 circuits: no slip, no overrun or underrun, settled within 0.057 ppm of the source, at most 0.082 UI of output phase move per step (1 ms latency rise and fall included), and slip-free service 2.80 ms after the link returns (model record of commit 2dfe485).
- The recovery channel RTL matches the model in every cycle of the short fade and of 30 directed cases (`make -C tests/recovery short`). The full fade was co-simulated three times, 1,125 million cycles each with no mismatch and every bar met, the last at commit 846ff7a with the input stages (90 minutes; fade record). Line coverage of `rtl/recovery` is 98.3% from the short run (commit 4e50f72) and 95.2% from the full fade (cf2a26b).
- Two complete images at the pins, 25 MHz references 100 ppm apart, run through profile steps up and down and a link loss with no slip, bit error or alarm on any of the 32 circuits after acquisition, and service returns within 3.5 ms of the link's return (`bash tests/run.sh top`).
- The unit testbenches of the crossing FIFO, link, line ingress, mapper and demapper (8 of 8), the host testbenches (38 of 38), and every planted fault (3 of `tests/mutants.tsv`, 5 unit-bench faults, 17 host faults) pass.
- The whole design synthesizes and packs for the LFE5U-85F CABGA381 in CI, and every pin has its site and I/O standard, checked against the Trellis database.
- The whole design places and routes on grade 8 and meets every clock on seeds 2 and 3 (`core_clk` 83.5 and 76.2 MHz against 75 MHz) at commit e1b6422, with 30,561 logic cells, 82 block RAMs and 166 I/O cells, and the bitstream packs (place-and-route record of e1b6422). Each unit was timed out of context first, a third above its clock on grade 8.

**Open**

- The E1/DS1 framers, the gigabit MACs, the classifier, queues and SDRAM controller are not built. Their pins carry real I/O cells with inputs registered and outputs held safe, and their registers exist with reset values.
- Grade 7 is not closed: the recovery channel reaches 94.3 to 103.4 MHz out of context against its 100 MHz target, and the whole design has not been placed on grade 7.
- The ten-profile build has been run out of context for the mapper, table and demapper only.
- Release items not done: the smoke test on the synthesized netlist, I/O timing budgets and hold analysis. The routed delays of the clock crossings are read only as the worst path of each pair of domains (3.36 ns at most, below one period of the faster clock), not crossing by crossing.

## Known issues

Each line gives the issue and its cause.

- The host unit takes about 8,200 LUTs out of context (4,160 in the whole design, where tied-off counters drop out) against the customer's 2,600. The 169 counter snapshot copies and 64 per-circuit registers sit in flip-flops behind a 240-to-1 read multiplexer. One attempt so far; moving the copies into block RAM needs the counters as event inputs.
- The modem link takes about 2,800 LUTs in the whole design by instance name against 2,400 (2,392 out of context).
- The recovery channel uses 65 block RAMs against the customer's 64, because the read-count history needs one.
- Grade 8 place and route at e1b6422: seed 4 misses `core_clk` by 0.9 MHz (74.1 MHz), and the static placer diverged on seed 1, the committed seed, so the release bar (the committed seed and one other) is not met. The worst path of every seed runs from the link receiver's frame FIFO, whose block RAM output is not registered (4.26 ns), into the demapper's header CRC; registering it is the next fix.
- Grade 7: the tracker's history read and residual in its second input stage limit the recovery channel (94.3, 97.3 and 103.4 MHz on three seeds). The mapper (102.5 MHz) and demapper (105.5 MHz) have little margin, and the link transmitter's word clock has 7%.
- nextpnr 0.11.1 gives no hold analysis for ECP5, so hold is not checked. The asynchronous reset crossings show as unconstrained paths in its report, and the routed delays of the Gray pointers and handshakes have not been read out.
- No I/O timing is checked. The SDRAM clock phase (270 degrees) is provisional, and the RGMII and modem receive delays rest on assumptions.
- `ref_clk` is on G2 (PCLKT6_1) instead of the plan's P3, which the database gives as a PLL input only. PLL A takes its reference over general routing, because nextpnr left the reference unrouted through a DCCA without an error; `flow/route_check.py` now fails such a route. Its jitter is not characterized.
- With ten profiles, `LIST_CRC` 8 and 9 (0x0030, 0x0031) fall on `PROFILE_BYTES` 0 and 1, so the ten-profile map must move one range.
- The host must keep a circuit disabled for 3 ms around a change of its mode, or the loop winds up to several hundred ppm. The device does not enforce it.
- A far end that restarts is found by a jump of its frame counter, so a restart before the far count has passed about frame 32 (4 ms) is not found. The demapper's restart count has no register yet.
- After a backward restart the tracker keeps an old known switch at the anchor (`n` - `S` < 32 holds for a far-behind count), so the far end's next announcements are ignored until the new count passes the old switch frame. Keeping `S` only within 32 frames on both sides would fix it; the rule is not changed yet.
- The RTL assumes frames at least three cycles apart, which the specification guarantees (195) but nothing checks.
- Control words: one message is in flight at a time, so a modem that never acknowledges blocks the next one. The duplicate filter keeps only the last sequence number, so a modem restart can drop one message.
- What the modem does after 16 or more bad headers on the link during a countdown is not specified; the design assumes it sees at least one good announcing header.
- The link receiver's 8b/10b error counters are in its own clock domain and are not in the host counters. The demapper gives container errors and fill events as totals, not per circuit.
- The Murphi handshake model is cut to two profiles (three did not finish in 26 minutes), checks liveness only without link loss, models frame numbers as distances (no counter wrap) and delivers control words and headers without delay. The run-list model covers one direction and one list; the queue model moves whole frames and takes a memory reset as one step.
- The model's phase moves are resolved to one clock cycle (0.027 UI at E1), and steps within 10 ms of a link loss are left out of the phase bar. The fade scenarios ran at a +100 ppm far reference only. No scenario scripts a lost switch frame or a switch announced by a single good header.
- The top-level testbench does not check the 1 UI phase bar or 1 ppm settling (the model and co-simulation do), checks service return only out to 4 ms, and checks `RUN` only as a difference between containers.
- The ECP5 cell models support integer CLKDIVF ratios only, no dynamic PLL phase and no IDDRX2F word alignment (they stop the simulation if used), lock the PLL after 64 reference cycles and give DELAYG nominal 25 ps taps.
- `flow/pincheck.py` reads only one-port-per-line ANSI port lists and cannot check that `ref_clk` reaches a PLL.
- The out-of-context scripts of the units (`flow/ooc_*.sh`) repeat the same synthesis and place-and-route steps, and the units repeat their port lists across the hierarchy; `duplicates` lists them.
