SIM_DIR := build/sim
SIM_DESIGN := designs/mpt_top.json
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS := $(SIM_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(SIM_KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(SIM_KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   $(SIM_KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   $(SIM_KIT_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v
SIM_RTL ?= rtl
SIM_CHECKS ?= tb/mpt_bus_checks.sv tb/stash_request_checks.sv
SIM_SOURCES := tb/mpt_tb.sv $(SIM_CHECKS) $(wildcard $(SIM_RTL)/*.v) tb/models/fakeram_256x128.v
SIM_THREADS ?= 3
SIM_DEPTH ?=
SIM_PERIOD_NS := 0.833

.PHONY: sim sim-lanes model-test xcheck

# The bench as sign-off builds it, with the kit's own cell models, and the white-box checks
# bound into the design. Sign-off's bench may not reach inside the design, so the checks run
# here alone. SIM_RTL names another RTL folder, such as a mutated copy.
$(SIM_DIR)/obj/mpt_sim: $(SIM_SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "sim: FLOW_HOME is not set, so the kit's cell models cannot be found"; exit 1; }
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module mpt_tb -o mpt_sim -Mdir $(SIM_DIR)/obj -j $(SIM_THREADS) $(if $(SIM_DEPTH),-GDEPTH=$(SIM_DEPTH)) \
	  $(SIM_SOURCES) $(SIM_CELL_MODELS) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# every run of the design's bench list, from the project root, with the clock period added last;
# a run passes only when its last BENCH line is BENCH PASS
sim: $(SIM_DIR)/obj/mpt_sim
	@python3 -c 'import json; [print(p) for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(SIM_DIR)/runs.txt || { echo "sim: cannot read the bench runs from $(SIM_DESIGN)"; exit 1; }
	@test -s $(SIM_DIR)/runs.txt || { echo "sim: no bench runs listed"; exit 1; }
	@failed=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  timeout 120 $(SIM_DIR)/obj/mpt_sim $$plusargs +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep '^BENCH' $(SIM_DIR)/$$name.log | tail -1); \
	  total=$$((total + 1)); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(SIM_DIR)/$$name.log; then \
	    printf '%-22s pass %6d ms\n' "$$name" "$$milliseconds"; \
	  else \
	    printf '%-22s FAIL %6d ms  %s\n' "$$name" "$$milliseconds" "$$(grep -m1 'BENCH FAIL\|%Error' $(SIM_DIR)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	grep -h '^FIGURE' $(SIM_DIR)/*.log || true; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# the same runs with the lane clock gate check added
sim-lanes:
	$(MAKE) sim SIM_DIR=build/sim-lanes SIM_CHECKS="tb/mpt_bus_checks.sv tb/stash_request_checks.sv tb/stash_lane_checks.sv"

model-test:
	python3 model/mpt_model_test.py

# four-state reset check in Icarus
XCHECK_DIR := build/xcheck

xcheck:
	bash scripts/xcheck.sh rtl $(XCHECK_DIR)
