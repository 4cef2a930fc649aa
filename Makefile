# CI: make test. Full-size runs outside CI: make model, make fade, make ooc, make pnr, make results.

# CI STAGES
.PHONY: test lint pincheck smoke model-test units recovery host top synth mutants
test:
	flow/ci.sh lint pincheck smoke model-test units recovery host top synth mutants

lint:
	flow/lint.sh

pincheck:
	python3 tests/pincheck/run.py

smoke:
	tests/top_smoke/run.sh

model-test:
	$(MAKE) -C model -j5 test fade-short

units:
	bash tests/run.sh units

recovery:
	$(MAKE) -C tests/recovery short

host:
	bash tests/host/run.sh

top:
	bash tests/run.sh top

synth:
	flow/synth_top.sh $$(cat flow/design_files.txt)

mutants:
	python3 flow/mutants.py run

# FULL-SIZE RUNS
.PHONY: model fade ooc pnr results
model:
	$(MAKE) -C formal all

fade:
	$(MAKE) -C model fade-full directed
	$(MAKE) -C tests/recovery fade

ooc:
	flow/ooc_recovery.sh
	flow/ooc_circuit.sh
	flow/ooc_link.sh 8 1
	flow/ooc_link.sh 7 1

pnr:
	flow/pnr.sh 8

results: model fade ooc pnr
