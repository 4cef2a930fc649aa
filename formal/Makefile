HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BUILD := $(HERE)/../build/formal
export THREADS ?= 2
HANDSHAKE_CASES := $(HERE)/../tests/cases/handshake
QUEUE_CASES := $(HERE)/../tests/cases/queue
RUN := sh $(HERE)/run.sh

.PHONY: all tools cases clean

all: tools
	@mkdir -p $(BUILD)
	@status=0; \
	$(RUN) handshake $(HERE)/handshake.m pass - CHECK_LIVENESS=false || status=1; \
	$(RUN) handshake-liveness $(HERE)/handshake.m pass - LINK_LOSS=false || status=1; \
	$(RUN) handshake-old-rule $(HERE)/handshake.m "radio profile differs from the frame" \
	  $(HANDSHAKE_CASES)/old_rule_accept_lost.case OLD_RULE=true LINK_LOSS=false HOST_FORCE=false LIST_LOCK=false || status=1; \
	$(RUN) handshake-header-run $(HERE)/handshake.m "radio profile differs from the frame" \
	  $(HANDSHAKE_CASES)/announcements_lost_on_modem_link.case LOCAL_BAD_MAX=2 LINK_LOSS=false HOST_FORCE=false LIST_LOCK=false || status=1; \
	$(RUN) handshake-late-answer $(HERE)/handshake.m "confirm arrived before the modem answered the last one" \
	  $(HANDSHAKE_CASES)/answer_outlives_cancel.case DROP_LATE_ANSWER=false || status=1; \
	$(RUN) runlist $(HERE)/runlist.m pass - || status=1; \
	$(RUN) runlist-old-rule $(HERE)/runlist.m "far end demaps with a list being rewritten" \
	  $(HANDSHAKE_CASES)/runlist_old_rule.case OLD_RULE=true INVALIDATE=false WAIT_ECHO=false || status=1; \
	$(RUN) runlist-hold-only $(HERE)/runlist.m "far end demaps with a different list" \
	  $(HANDSHAKE_CASES)/runlist_stale_report.case INVALIDATE=false WAIT_ECHO=false || status=1; \
	$(RUN) runlist-stale-echo $(HERE)/runlist.m "far end demaps with a list being rewritten" \
	  $(HANDSHAKE_CASES)/runlist_stale_echo.case WAIT_ECHO=false || status=1; \
	$(RUN) queue $(HERE)/queue.m pass - || status=1; \
	$(RUN) queue-liveness $(HERE)/queue.m pass - MEM_RESET=false || status=1; \
	$(RUN) queue-no-bypass $(HERE)/queue.m "slot owned by someone else" \
	  $(QUEUE_CASES)/no_bypass.case BYPASS=false || status=1; \
	$(RUN) queue-no-commit-check $(HERE)/queue.m "slot owned by someone else" \
	  $(QUEUE_CASES)/read_passes_commit.case COMMIT_CHECK=false || status=1; \
	$(RUN) queue-half-reset $(HERE)/queue.m "slot owned by someone else" \
	  $(QUEUE_CASES)/memory_reset_replay.case FULL_RESET=false || status=1; \
	$(RUN) queue-early-completion $(HERE)/queue.m "SDRAM write into a slot not being written" \
	  $(QUEUE_CASES)/early_completion.case EARLY_DONE=true || status=1; \
	exit $$status

tools:
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "cc not found"; exit 1; }
	@command -v python3 > /dev/null || { echo "python3 not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "timeout not found"; exit 1; }

# Rewrites the committed scenarios from fresh counterexamples.
cases:
	@$(MAKE) --no-print-directory all UPDATE_CASES=1

clean:
	rm -rf $(BUILD)
