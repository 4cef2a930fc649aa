# CI: make test. Full-size runs outside CI: make model, make fade, make long, make eth-long, make ooc, make pnr, make pnr-grade7, make netlist-smoke, make coverage, make results.

# CI STAGES
.PHONY: test lint pincheck smoke model-test units recovery host top synth mutants planted sdram-tests queue-tests framer-tests eth-tests top-eth
test:
	flow/ci.sh lint pincheck smoke model-test units recovery host top synth mutants planted sdram-tests queue-tests framer-tests eth-tests top-eth

lint:
	flow/lint.sh

pincheck:
	python3 tests/pincheck/run.py

smoke:
	tests/top_smoke/run.sh
	bash tests/netlist/run.sh rtl planted

model-test:
	$(MAKE) -C model -j5 test fade-short

units:
	bash tests/run.sh units

recovery:
	$(MAKE) -C tests/recovery short

host:
	bash tests/host/run.sh
	bash tests/host_counters/run.sh

top:
	bash tests/run.sh top

synth:
	flow/synth_top.sh $$(cat flow/design_files.txt)
	flow/hold_planted.sh

# The drawn mutants and the unit benches' planted faults run side by side.
mutants:
	python3 flow/mutants.py run & drawn=$$!; bash tests/run.sh mutants; planted=$$?; wait $$drawn && [ $$planted -eq 0 ]

planted:
	bash tests/sdram/run.sh planted
	bash tests/queue/run.sh planted
	bash tests/queue_review/run.sh planted
	bash tests/eth/planted.sh

sdram-tests:
	bash tests/sdram/run.sh

queue-tests:
	bash tests/queue/run.sh
	sh tests/queue_bringup/run.sh
	bash tests/queue_review/run.sh reset_read reset_write header_error throughput throughput_class_drop

framer-tests:
	bash tests/framer/run.sh

eth-tests:
	bash tests/eth/run.sh
	bash tests/ethernet_core/run.sh

top-eth:
	bash tests/top_eth/run.sh smoke core_reset

# FULL-SIZE RUNS
.PHONY: model fade long eth-long ooc pnr pnr-grade7 netlist-smoke coverage results
model:
	$(MAKE) -C formal all

fade:
	$(MAKE) -C model -j5 test
	$(MAKE) -C model -j8 directed
	$(MAKE) -C model fade-full
	$(MAKE) -C tests/recovery fade selftest coverage-short

long:
	bash tests/run.sh top-long
	bash tests/run.sh top-core
	bash tests/host/run.sh planted
	bash tests/framer/run.sh long
	bash tests/framer/run.sh top
	JOBS=6 bash tests/framer/run.sh planted
	bash tests/framer/e1_search.sh 24
	bash tests/framer/e1_search.sh planted
	bash tests/host_counters/run.sh planted
	bash tests/top_faults/run.sh all
	bash tests/queue_review/run.sh
	bash tests/top_eth/run.sh short overload overload_reset prefetch rings_ready

eth-long:
	bash tests/top_eth/run.sh long

ooc:
	flow/ooc_recovery.sh recovery_channel 8 1
	flow/ooc_recovery.sh recovery_channel 7 1
	flow/ooc_circuit.sh 8 8 1
	flow/ooc_circuit.sh 8 7 1
	flow/ooc_circuit.sh 10 8 1
	flow/ooc_link.sh 8 1
	flow/ooc_link.sh 7 1
	flow/ooc_host.sh 8 1
	flow/ooc_framer.sh 8 1
	flow/ooc_framer.sh 7 1
	flow/ooc_eth.sh 8 1
	flow/ooc_queue.sh 8 1
	flow/ooc_sdram.sh 8 1
	flow/ooc_sdram.sh 8 1 ethernet_core

pnr:
	flow/pnr.sh 8

pnr-grade7:
	flow/pnr.sh 7

netlist-smoke:
	bash tests/netlist/run.sh

coverage:
	bash tests/coverage.sh

results: model fade long eth-long ooc pnr pnr-grade7 netlist-smoke coverage
