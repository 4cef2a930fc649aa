ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT := $(ROOT)/build/model
CXX ?= g++
CXXFLAGS := -std=c++17 -O2 -g -Wall -Wextra -Werror -pthread

LIBRARY_SOURCES := $(filter-out $(ROOT)/model/fade_main.cpp $(ROOT)/model/model_test.cpp,$(wildcard $(ROOT)/model/*.cpp))
LIBRARY_OBJECTS := $(patsubst $(ROOT)/model/%.cpp,$(OUT)/%.o,$(LIBRARY_SOURCES))
HEADERS := $(wildcard $(ROOT)/model/*.h)

.PHONY: lib fade test fade-short fade-full directed

lib: $(OUT)/libdownpour_model.a

fade: $(OUT)/fade

$(OUT)/%.o: $(ROOT)/model/%.cpp $(HEADERS)
	@mkdir -p $(OUT)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(OUT)/libdownpour_model.a: $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(OUT)/fade: $(OUT)/fade_main.o $(OUT)/libdownpour_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(OUT)/model_test: $(OUT)/model_test.o $(OUT)/libdownpour_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@

# Report of one run: fade writes it and exits 1 when any bar misses, which the
# checks below judge bar by bar.
$(OUT)/runs/%.txt: $(OUT)/fade
	@mkdir -p $(OUT)/runs
	$(OUT)/fade $(subst _, ,$*) > $@ 2>&1 || true
	@grep -q '^verdict' $@ || { echo "no verdict in $@"; rm -f $@.bad; mv $@ $@.bad; exit 1; }

PLANTED := latency-fall --old-window_latency-fall lost-frame --no-fill_lost-frame \
	fall-at-return --old-anchor_fall-at-return rise-at-return --old-opening_rise-at-return \
	ds1-after-reset --old-hold_ds1-after-reset mode-hold --no-mode-hold_mode-hold \
	far-restart --old-keep_far-restart far-reset --old-residual_far-reset

test: $(OUT)/model_test $(addprefix $(OUT)/runs/,$(addsuffix .txt,$(PLANTED)))
	$(OUT)/model_test
	$(ROOT)/model/check_bar.sh $(OUT)/runs/latency-fall.txt pass "phase move"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--old-window_latency-fall.txt FAIL "phase move"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/lost-frame.txt pass "loop error across 1 lost frame"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--no-fill_lost-frame.txt FAIL "loop error across 1 lost frame"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/lost-frame.txt pass "no slip across 1 lost frame"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--no-fill_lost-frame.txt FAIL "no slip across 1 lost frame"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/fall-at-return.txt pass "output contiguous"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--old-anchor_fall-at-return.txt FAIL "output contiguous"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/rise-at-return.txt pass "no loss of frame outside link loss"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--old-opening_rise-at-return.txt FAIL "no loss of frame outside link loss"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/ds1-after-reset.txt pass "settled within"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--old-hold_ds1-after-reset.txt FAIL "settled within"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/mode-hold.txt pass "integrator within"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--no-mode-hold_mode-hold.txt FAIL "integrator within"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/mode-hold.txt pass "settled within"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--no-mode-hold_mode-hold.txt FAIL "settled within"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/far-restart.txt pass "phase move"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--old-keep_far-restart.txt FAIL "phase move"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/far-reset.txt pass "no loss of frame outside link loss"
	$(ROOT)/model/check_bar.sh $(OUT)/runs/--old-residual_far-reset.txt FAIL "no loss of frame outside link loss"

fade-short: $(OUT)/fade
	$(OUT)/fade fade-short

DIRECTED := lost-frame latency-fall link-loss step-pair fall-at-return \
	return-after-announce return-before-announce rise-at-return ds1-after-reset mode-while-locked \
	mode-hold far-restart far-reset

directed: $(addprefix $(OUT)/runs/,$(addsuffix .txt,$(DIRECTED)))
	@status=0; for report in $^; do grep -H '^verdict' $$report; grep -q '^verdict PASS' $$report || status=1; done; exit $$status

fade-full: $(OUT)/fade
	$(OUT)/fade fade
