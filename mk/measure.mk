# Figures that sign-off does not measure, read from each level's final database or else its
# latest stage, and from the bench's workload run.

MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MEASURE_DIR := $(MEASURE_ROOT)/build/measure
MEASURE_LEVELS := mpt_slice mpt_stash mpt_top
MEASURE_THREADS := 2
MEASURE_TIMEOUT := 90
MEASURE_BENCH_LOGS ?= build/sim/test=workload.log $(MEASURE_DIR)/sim/test=workload.log
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

.PHONY: measure

# bench log
# The log of make sim is read when it is newer than every source of the bench. Otherwise the
# bench runs again in a folder of its own, whose old log is removed first so that a failed
# build cannot leave a stale figure behind.
measure:
	@mkdir -p $(MEASURE_DIR)
	@cd $(MEASURE_ROOT); \
	bench_log=; \
	for candidate in $(MEASURE_BENCH_LOGS); do \
	  if [ -f "$$candidate" ] && [ -z "$$(find $(SIM_SOURCES) -newer "$$candidate")" ]; then \
	    bench_log=$$candidate; \
	    break; \
	  fi; \
	done; \
	if [ -z "$$bench_log" ]; then \
	  echo "measure: running the bench in $(MEASURE_DIR)/sim"; \
	  rm -f "$(MEASURE_DIR)/sim/test=workload.log"; \
	  $(MAKE) --no-print-directory sim SIM_DIR=$(MEASURE_DIR)/sim SIM_THREADS=$(MEASURE_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    > $(MEASURE_DIR)/sim.log 2>&1 || echo "measure: make sim failed, see $(MEASURE_DIR)/sim.log"; \
	  bench_log=$(MEASURE_DIR)/sim/test=workload.log; \
	fi; \
	echo "measure: bench log $$bench_log"; \
	for level in $(MEASURE_LEVELS); do \
	  rm -f $(MEASURE_DIR)/$$level.txt $(MEASURE_DIR)/$$level.rows $(MEASURE_DIR)/$$level.rows.part; \
	  env FLOW_ROOT=$(MEASURE_ROOT) MEASURE_LEVEL=$$level MEASURE_DIR=$(MEASURE_DIR) MEASURE_BENCH_LOG=$$bench_log \
	    timeout $(MEASURE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure.tcl \
	    > $(MEASURE_DIR)/$$level.log 2>&1; \
	  code=$$?; \
	  if [ ! -f $(MEASURE_DIR)/$$level.rows ]; then \
	    { cat $(MEASURE_DIR)/$$level.rows.part 2>/dev/null; \
	      printf '%s\tmeasure_run\t-\t-\tfail\t-\topenroad stopped with exit code %s before the end (124 is the %s s time-out), see %s\n' \
	        $$level $$code $(MEASURE_TIMEOUT) $(MEASURE_DIR)/$$level.log; } > $(MEASURE_DIR)/$$level.rows; \
	  fi; \
	done; \
	revision=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	git diff --quiet HEAD 2>/dev/null || revision="$$revision with uncommitted changes"; \
	{ echo "make measure, $$(date -u '+%Y-%m-%d %H:%M') UTC, commit $$revision"; \
	  echo; \
	  cat $(foreach level,$(MEASURE_LEVELS),$(MEASURE_DIR)/$(level).rows) | awk -F'\t' ' \
	    BEGIN { printf "%-10s %-22s %-12s %-30s %-7s %-18s %s\n", "level", "item", "value", "target", "verdict", "database", "detail" } \
	    { printf "%-10s %-22s %-12s %-30s %-7s %-18s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7; count[$$5]++ } \
	    END { printf "\nmeasure: %d failed, %d passed, %d figures without a target\n", count["fail"], count["pass"], count["info"] }'; \
	} > $(MEASURE_DIR)/summary.txt; \
	cat $(MEASURE_DIR)/summary.txt; \
	! grep -q '^measure: [1-9]' $(MEASURE_DIR)/summary.txt
