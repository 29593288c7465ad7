# Project checks that sign-off does not make: scan shift through every chain, and flat timing
# across the hierarchy. Both read the latest database of every level.

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
CHECKS_ROUTED := $(and $(wildcard $(CHECKS_ROOT)/build/mpt_slice/final.odb),$(wildcard $(CHECKS_ROOT)/build/mpt_stash/final.odb),$(wildcard $(CHECKS_ROOT)/build/mpt_top/final.odb))

# the final databases once every level has one, else the placed ones
SCAN_STAGE ?= $(if $(CHECKS_ROUTED),final,5_place)
SCAN_DIR ?= build/scan
SCAN_BREAK ?=

# A level with a routed netlist is timed from it; the others from this stage.
FLAT_STAGE ?= 5_place
FLAT_DIR ?= build/flat

.PHONY: scan-shift scan-shift-mux flat-timing formal

scan-shift:
	cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) SCAN_BREAK="$(SCAN_BREAK)" bash scripts/scan_shift.sh $(SCAN_STAGE) $(SCAN_DIR)

# The top's shift run on the netlists of the last make scan-shift, with the test clock input of
# the clock mux (pin B1 of u_clock_mux.u_cell) tied high, as in the top's mutant 25. clk_slot then
# stops in the shift mode, so the run must fail on the stash's chains 2 and 3.
SCAN_MUX_DIR ?= build/scan-mux
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

scan-shift-mux:
	@cd $(CHECKS_ROOT) && for file in mpt_top.sim.v mpt_stash.sim.v mpt_slice.sim.v mpt_top.chains; do \
	  test -s $(SCAN_DIR)/$$file || { echo "scan-shift-mux: no $(SCAN_DIR)/$$file, run make scan-shift first"; exit 1; }; \
	done
	@cd $(CHECKS_ROOT) && mkdir -p $(SCAN_MUX_DIR) && \
	awk '/u_clock_mux\.u_cell / { inside = 1 } inside && /\.B1\(/ { sub(/\.B1\([^)]*\)/, ".B1(1'"'"'b1)"); tied++ } inside && /\);/ { inside = 0 } { print } END { exit tied != 1 }' \
	  $(SCAN_DIR)/mpt_top.sim.v > $(SCAN_MUX_DIR)/mpt_top.sim.v || { echo "scan-shift-mux: pin B1 of u_clock_mux.u_cell not found once"; exit 1; }
	@cd $(CHECKS_ROOT) && iverilog -g2005 -DSCAN_TOP -s scan_shift_tb -o $(SCAN_MUX_DIR)/mpt_top.vvp tb/scan_shift_tb.v \
	  $(SCAN_MUX_DIR)/mpt_top.sim.v $(SCAN_DIR)/mpt_stash.sim.v $(SCAN_DIR)/mpt_slice.sim.v tb/models/fakeram_256x128.v \
	  $(SCAN_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(wildcard $(SCAN_KIT_CELLS)/asap7sc7p5t_[AIOS]*_RVT_TT_201020.v) \
	  > $(SCAN_MUX_DIR)/build.log 2>&1 || { tail -20 $(SCAN_MUX_DIR)/build.log; echo "scan-shift-mux: build failed"; exit 1; }
	@cd $(CHECKS_ROOT) && timeout 600 vvp -n $(SCAN_MUX_DIR)/mpt_top.vvp +chains=$(SCAN_DIR)/mpt_top.chains > $(SCAN_MUX_DIR)/run.log 2>&1; \
	grep '^scan: chain' $(SCAN_MUX_DIR)/run.log; \
	if grep -q '^SCAN SHIFT FAIL' $(SCAN_MUX_DIR)/run.log && grep -q '^scan: chain 2 .*FAIL' $(SCAN_MUX_DIR)/run.log \
	  && grep -q '^scan: chain 3 .*FAIL' $(SCAN_MUX_DIR)/run.log; then \
	  echo "scan-shift-mux: the shift run fails with the test clock input of the mux tied high, as it must"; \
	else \
	  echo "scan-shift-mux: FAIL, the shift run did not fail on chains 2 and 3 with the mux pin tied"; exit 1; \
	fi

flat-timing:
	cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) bash scripts/flat_timing.sh $(FLAT_STAGE) $(FLAT_DIR)

# proofs that the surviving mutants change nothing seen at the ports, on their own level
FORMAL_DIR ?= build/formal

formal:
	cd $(CHECKS_ROOT) && bash tb/formal/prove.sh $(FORMAL_DIR)
