SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tests_recovery
MODEL_DIR ?= $(ROOT)/model
MODEL_OUT ?= $(BUILD)/model
MODEL_LIB ?= $(MODEL_OUT)/libdownpour_model.a
RTL_DIR ?= $(ROOT)/rtl/recovery
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL = $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
CASES := $(sort $(wildcard $(ROOT)/tests/cases/recovery/*.case))
HARNESS := $(addprefix $(CURDIR)/,cosim.cpp fields.cpp case_file.cpp)
COSIM ?= $(BUILD)/cosim

SHORT_RUNS := --scenario fade-short $(addprefix --case ,$(CASES))
FADE_RUNS := --scenario fade --progress 100000000
NAMED_RUNS := --scenario lost-frame --scenario latency-fall --scenario link-loss --scenario step-pair --scenario far-reset \
	--progress 100000000

VERILATOR := verilator --cc --build -O3 -CFLAGS -O2 -j 4 --top-module recovery_channel --exe \
	-CFLAGS -I$(MODEL_DIR) -CFLAGS -I$(CURDIR)

.PHONY: build short fade named selftest coverage-short coverage-fade model-lib clean

# BUILD

build: model-lib
	$(MAKE) $(COSIM)

# The model library is built apart from build/model, because CI runs the model's own tests alongside.
model-lib:
	$(MAKE) -C $(MODEL_DIR) lib OUT=$(MODEL_OUT)

$(COSIM) $(COSIM)_cov: $(RTL) $(HARNESS) harness.h $(MODEL_LIB) $(wildcard $(MODEL_DIR)/*.h)
	@test -n "$(RTL)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(VERILATOR) $(if $(filter %_cov,$@),--coverage-line) --Mdir $@.obj -o $@ $(RTL) $(HARNESS) $(MODEL_LIB)

# RUNS

short: build
	@test -n "$(CASES)" || { echo "no directed cases"; exit 1; }
	timeout 1800 $(COSIM) $(SHORT_RUNS) | tee $(BUILD)/short.log

fade: build
	timeout 36000 $(COSIM) $(FADE_RUNS) | tee $(BUILD)/fade.log

named: build
	timeout 36000 $(COSIM) $(NAMED_RUNS) | tee $(BUILD)/named.log

selftest: build
	BUILD=$(BUILD) RTL_DIR=$(RTL_DIR) ./selftest.sh | tee $(BUILD)/selftest.log

# COVERAGE

# Coverage is reported even when a run fails, and the target still fails then.
coverage-short coverage-fade: coverage-%: model-lib
	$(MAKE) $(COSIM)_cov
	rm -rf $(BUILD)/coverage/$* && mkdir -p $(BUILD)/coverage/$*
	status=0; \
	timeout 36000 $(COSIM)_cov $(if $(filter short,$*),$(SHORT_RUNS),$(FADE_RUNS)) \
		--coverage $(BUILD)/coverage/$* | tee $(BUILD)/coverage/$*.log || status=1; \
	verilator_coverage --write-info $(BUILD)/coverage/$*.info $(BUILD)/coverage/$*/*.dat && \
	./line_coverage.sh $(BUILD)/coverage/$*.info $(RTL_DIR) | tee $(BUILD)/coverage/$*.txt && exit $$status

clean:
	rm -rf $(BUILD)
