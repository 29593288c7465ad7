# The late change is taken as an ECO on the signed-off stash. The frozen RTL, bench and model stay
# as they are, so that make rebuilds the signed-off databases; the change is a patch applied to a
# copy of the repository under build/eco/tree, from which the ECO is synthesized and signed off.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_PATCH ?= $(ECO_ROOT)/eco/same_slot_forward.patch
ECO_TREE := $(ECO_ROOT)/build/eco/tree

.PHONY: eco-tree eco-sim eco-model-test

# The copy takes the checkout as it stands, without build/ and .git. git apply refuses a patch
# whose context does not match exactly, which is the check that the patch still applies after a
# rebase. The patch is applied in a staging copy, and only files whose content differs move on
# to the copy, so that a run in the copy never sees a file half made. The copy's build/ links
# to the signed-off databases under signed_off/, so that no make in the copy can write over
# them, and to the ECO's own databases, which a new copy keeps.
ECO_STAGE := $(ECO_ROOT)/build/eco/stage

eco-tree:
	@mkdir -p $(ECO_STAGE) $(ECO_TREE)
	@rsync -a --delete --exclude /build --exclude /.git $(ECO_ROOT)/ $(ECO_STAGE)/
	cd $(ECO_STAGE) && git apply --check --verbose $(ECO_PATCH) && git apply $(ECO_PATCH)
	@rsync -a --checksum --delete --exclude /build $(ECO_STAGE)/ $(ECO_TREE)/
	@mkdir -p $(ECO_TREE)/build/signed_off $(ECO_ROOT)/build/mpt_stash_eco $(ECO_ROOT)/build/mpt_top_eco
	@for level in mpt_slice mpt_stash mpt_top signoff; do ln -sfn ../../../../$$level $(ECO_TREE)/build/signed_off/$$level; done
	@for level in mpt_stash_eco mpt_top_eco; do ln -sfn ../../../$$level $(ECO_TREE)/build/$$level; done
	@echo "eco-tree: $(notdir $(ECO_PATCH)) applied in $(ECO_TREE)"

# the patched bench and model on the patched copy
eco-sim: eco-tree
	$(MAKE) -C $(ECO_TREE) sim

eco-model-test: eco-tree
	$(MAKE) -C $(ECO_TREE) model-test

# synthesis of the patched stash, with the signed-off stash's settings; the patch adds no file
ECO_STASH_RTL := $(patsubst $(ECO_ROOT)/%,$(ECO_TREE)/%,$(STASH_RTL))
$(ECO_STASH_RTL): eco-tree
$(eval $(call synth_level,stash_eco,mpt_stash_eco,$(ECO_STASH_RTL)))

# The synthesis keeps the same-slot stages as modules of their own (flow/mpt_stash_eco/config.mk);
# the comparison and the sign-off's equivalence read the netlist flattened, with the stages'
# cells named under their instances (u_same_rd0.*, u_same_rd1.*). Yosys only flattens it.
$(eval $(call content_hash,$(FLOW_BUILD)/mpt_stash_eco/synth_flat.hash,$(FLOW_BUILD)/mpt_stash_eco/synth.v))
$(FLOW_BUILD)/mpt_stash_eco/synth_flat.v: $(FLOW_BUILD)/mpt_stash_eco/synth_flat.hash
	@echo "mpt_stash_eco: netlist flattened"
	@yosys -q -l $(FLOW_BUILD)/mpt_stash_eco/logs/flatten.log -p "read_verilog $(FLOW_BUILD)/mpt_stash_eco/synth.v; \
	  hierarchy -top mpt_stash; setattr -mod -unset keep_hierarchy A:keep_hierarchy; flatten; \
	  write_verilog -noattr $@.new" > /dev/null || { tail -20 $(FLOW_BUILD)/mpt_stash_eco/logs/flatten.log; exit 1; }
	@grep -c '^module' $@.new | grep -qx 1 || { echo "mpt_stash_eco: the flattened netlist holds more than one module"; exit 1; }
	@mv $@.new $@

# ECO stages on the signed-off stash database. Each stage runs in build/mpt_stash_eco with the
# stash's own constraints. The repair on extracted parasitics is the project's own ECO stage
# with a wider rerouting, and the finishing and the views are the project's own stages, run on
# the ECO's databases.
ECO_DIR := $(FLOW_BUILD)/mpt_stash_eco
ECO_START := $(FLOW_BUILD)/mpt_stash/final.odb
ECO_THREADS ?= 8
ECO_SCRIPTS := $(ECO_ROOT)/flow/mpt_stash_eco

.PHONY: eco-changed eco-compare eco-apply eco-route eco-repair eco-final eco-views eco-stash

eco-changed: $(ECO_DIR)/changed_registers.txt
eco-compare: $(ECO_DIR)/patch_netlist.txt
eco-apply: $(ECO_DIR)/7_groute.odb
eco-route: $(ECO_DIR)/7_route.odb
eco-repair: $(ECO_DIR)/8_eco.odb
eco-final: $(ECO_DIR)/final.gds
eco-views: $(ECO_DIR)/views/mpt_stash.lef
eco-stash: eco-views

# $(call eco_stage,SCRIPT,LOG[,THREADS])
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@echo "mpt_stash_eco: $(notdir $(2))"
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=mpt_stash FLOW_DIR=$(ECO_DIR) \
	  ECO_START=$(ECO_START) ECO_PATCH_NETLIST=$(ECO_DIR)/patch_netlist.txt ECO_ROUTE=$(ECO_ROUTE) \
	  $(OPENROAD) -no_init -no_splash -threads $(or $(3),$(ECO_THREADS)) -exit $(1) > $(ECO_DIR)/logs/$(2) 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/$(2); exit 1; }
endef

# $(call eco_retry_stage,SCRIPT,LOG,ALL): a repair stage whose detailed routing retries on
# DRT-1231 in a new session (flow/mpt_stash_eco/retry.sh, route_retry.tcl), every net's wires
# stripped from attempt ALL on; the cells named are kept in build/mpt_stash_eco/retry
define eco_retry_stage
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/retry
	@echo "mpt_stash_eco: $(notdir $(2))"
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=mpt_stash FLOW_DIR=$(ECO_DIR) \
	  ECO_START=$(ECO_START) ECO_PATCH_NETLIST=$(ECO_DIR)/patch_netlist.txt ECO_ROUTE=$(ECO_ROUTE) \
	  $(ECO_SCRIPTS)/retry.sh $(ECO_DIR)/logs/$(2) $(ECO_DIR)/retry/$(basename $(2)).cells $(3) \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit $(1)
endef

# signals and registers that the patch changes, by equivalence of the two RTL versions
$(eval $(call content_hash,$(ECO_DIR)/changed.hash,$(STASH_RTL) $(ECO_STASH_RTL) $(ECO_SCRIPTS)/changed.tcl $(ECO_SCRIPTS)/cuts.txt))
$(ECO_DIR)/changed_registers.txt: $(ECO_DIR)/changed.hash
	@mkdir -p $(ECO_DIR)/logs
	@echo "mpt_stash_eco: changed signals"
	@env FLOW_HOME=$(FLOW_HOME) ECO_FROZEN_RTL="$(STASH_RTL)" ECO_PATCHED_RTL="$(ECO_STASH_RTL)" \
	  ECO_CHANGED=$(ECO_DIR)/changed.txt ECO_REGISTERS=$@.new \
	  ECO_CUTS=$(ECO_SCRIPTS)/cuts.txt ECO_UNCHANGED=$(ECO_DIR)/unchanged_wires.txt \
	  yosys -q -l $(ECO_DIR)/logs/changed.log -c $(ECO_SCRIPTS)/changed.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/changed.log; exit 1; }
	@mv $@.new $@
	@grep '^changed:' $(ECO_DIR)/logs/changed.log | sed 's/^/mpt_stash_eco: /'
	@grep -c Unproven $(ECO_DIR)/changed.txt | sed 's/^/mpt_stash_eco: unproven points /'

# unchanged_wires.txt is written by the same run as changed_registers.txt; without this rule a
# parallel make (-j) looked for it before that run and stopped with 'No rule to make target'
$(ECO_DIR)/unchanged_wires.txt: $(ECO_DIR)/changed_registers.txt
	@test -f $@ || { echo "mpt_stash_eco: $@ was not written by the changed-signals run"; exit 1; }

# signatures of the signed-off netlist, then the cones of the patched one
$(eval $(call content_hash,$(ECO_DIR)/compare.hash,$(ECO_START) $(FLOW_BUILD)/mpt_stash/synth.v $(ECO_DIR)/synth_flat.v $(ECO_DIR)/changed_registers.txt $(ECO_DIR)/unchanged_wires.txt $(ECO_SCRIPTS)/compare.tcl $(FLOW_ROOT)/flow/libraries.tcl))
$(ECO_DIR)/patch_netlist.txt: $(ECO_DIR)/compare.hash
	@mkdir -p $(ECO_DIR)/logs
	@echo "mpt_stash_eco: netlist comparison"
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) ECO_STEP=database ECO_START=$(ECO_START) \
	  ECO_DATABASE_NETS=$(ECO_DIR)/database_nets.txt \
	  $(OPENROAD) -no_init -no_splash -exit $(ECO_SCRIPTS)/compare.tcl > $(ECO_DIR)/logs/compare_database.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/compare_database.log; exit 1; }
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) ECO_STEP=frozen ECO_NETLIST=$(FLOW_BUILD)/mpt_stash/synth.v \
	  ECO_SIGNATURES=$(ECO_DIR)/frozen_signatures.txt \
	  $(OPENROAD) -no_init -no_splash -exit $(ECO_SCRIPTS)/compare.tcl > $(ECO_DIR)/logs/compare_frozen.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/compare_frozen.log; exit 1; }
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) ECO_STEP=patched ECO_NETLIST=$(ECO_DIR)/synth_flat.v \
	  ECO_SIGNATURES=$(ECO_DIR)/frozen_signatures.txt ECO_REGISTERS=$(ECO_DIR)/changed_registers.txt \
	  ECO_DATABASE_NETS=$(ECO_DIR)/database_nets.txt ECO_UNCHANGED=$(ECO_DIR)/unchanged_wires.txt \
	  ECO_PATCH_NETLIST=$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(ECO_SCRIPTS)/compare.tcl > $(ECO_DIR)/logs/compare.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/compare.log; exit 1; }
	@grep '^compare:' $(ECO_DIR)/logs/compare.log

# patch, sweep, placement and incremental global routing; writes 1_netlist, 2_place and 7_groute
$(eval $(call content_hash,$(ECO_DIR)/apply.hash,$(ECO_START) $(ECO_DIR)/patch_netlist.txt $(ECO_SCRIPTS)/apply.tcl $(FLOW_ROOT)/constraints/mpt_stash.func.sdc $(BACKEND_SHARED)))
$(ECO_DIR)/7_groute.odb: $(ECO_DIR)/apply.hash
	$(call eco_stage,$(ECO_SCRIPTS)/apply.tcl,apply.log)

# ECO_ROUTE=held routes the touched nets around the signed-off wires, held as special wires
# (flow/mpt_stash_eco/held.tcl); all routes every net again after a new global routing; keep
# routes the touched nets beside the signed-off wires, which stopped with DRT-1231 on this patch
# (flow/mpt_stash_eco/route.tcl)
ECO_ROUTE ?= all
$(eval $(call content_hash,$(ECO_DIR)/7_route.hash,$(ECO_DIR)/7_groute.odb $(ECO_SCRIPTS)/route.tcl $(if $(filter held,$(ECO_ROUTE)),$(ECO_SCRIPTS)/held.tcl) $(BACKEND_SHARED),$(ECO_ROUTE)))
# the held routing and its repair rounds run on 12 threads, the other ECO stages on 8
ECO_ROUTE_THREADS ?= 12
$(ECO_DIR)/7_route.odb: $(ECO_DIR)/7_route.hash
	@rm -f $(ECO_DIR)/7_route-failed.odb $(ECO_DIR)/route-failed.odb $(ECO_DIR)/reports/route_*.txt
	$(call eco_stage,$(ECO_SCRIPTS)/route.tcl,7_route.log,$(if $(filter held,$(ECO_ROUTE)),$(ECO_ROUTE_THREADS)))

ifeq ($(ECO_ROUTE),held)
# Repair rounds on the held routing's extraction (flow/mpt_stash_eco/repair_held.tcl), each
# routing its new and resized cells' nets around the held wires, until a round changes nothing
# or after three rounds; the last round's database is 8_eco.odb.
$(eval $(call content_hash,$(ECO_DIR)/8_eco.hash,$(ECO_DIR)/7_route.odb $(ECO_START) $(ECO_SCRIPTS)/repair_held.tcl $(ECO_SCRIPTS)/held.tcl $(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/constraints/mpt_stash.func.sdc $(BACKEND_SHARED),held))
$(ECO_DIR)/8_eco.odb: $(ECO_DIR)/8_eco.hash
	@rm -rf $(ECO_DIR)/8_eco.odb $(ECO_DIR)/repair $(ECO_DIR)/repair*-failed.odb $(ECO_DIR)/reports/repair*
	@mkdir -p $(ECO_DIR)/repair $(ECO_DIR)/logs
	@cp $(ECO_DIR)/7_route.odb $(ECO_DIR)/repair/round0.odb
	@for round in 1 2 3; do \
	  echo "mpt_stash_eco: 8_eco_round$$round.log"; \
	  env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=mpt_stash FLOW_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_ROUND=$$round \
	    ECO_IN=$(ECO_DIR)/repair/round$$((round - 1)).odb ECO_OUT=$(ECO_DIR)/repair/round$$round.odb \
	    $(OPENROAD) -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -exit $(ECO_SCRIPTS)/repair_held.tcl > $(ECO_DIR)/logs/8_eco_round$$round.log 2>&1 \
	    || { tail -40 $(ECO_DIR)/logs/8_eco_round$$round.log; exit 1; }; \
	  if cmp -s $(ECO_DIR)/repair/round$$((round - 1)).odb $(ECO_DIR)/repair/round$$round.odb; then break; fi; \
	done; \
	cp $(ECO_DIR)/repair/round$$round.odb $(ECO_DIR)/8_eco.odb
else

# the project's repair on extracted parasitics, which routes every net again (its routing
# beside the kept wires stopped on DRT-1231 and, run again, converged too slowly: 70,622,
# 16,343, 12,672, 10,087 and 9,640 violations after iterations 0 to 4, in 45 minutes), then the
# stash's slew round (flow/mpt_stash/slew_round.tcl, through slew.tcl) in up to three passes in
# build/mpt_stash_eco/slew, as on the frozen stash (8_slew.odb); each later stage's detailed
# routing retries on DRT-1231 (route_retry.tcl)
$(eval $(call content_hash,$(ECO_DIR)/8_slew.hash,$(ECO_DIR)/7_route.odb $(ECO_SCRIPTS)/repair.tcl $(ECO_SCRIPTS)/route_retry.tcl $(ECO_SCRIPTS)/retry.sh $(ECO_SCRIPTS)/slew.tcl $(FLOW_ROOT)/flow/mpt_stash/slew_round.tcl $(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/constraints/mpt_stash.func.sdc $(BACKEND_SHARED),repair every net from attempt 1 and slew passes from attempt 4))
$(ECO_DIR)/8_slew.odb: $(ECO_DIR)/8_slew.hash
	@rm -rf $(ECO_DIR)/8_eco-failed.odb $(ECO_DIR)/slew
	$(call eco_retry_stage,$(ECO_SCRIPTS)/repair.tcl,8_eco.log,1)
	@mkdir -p $(ECO_DIR)/slew/logs $(ECO_DIR)/slew/reports $(ECO_DIR)/retry
	@mv $(ECO_DIR)/8_eco.odb $(ECO_DIR)/slew/slew0.odb
	@for pass in 1 2 3; do \
	  echo "mpt_stash_eco: 8_eco_slew$$pass.log"; \
	  env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=mpt_stash FLOW_DIR=$(ECO_DIR)/slew SLEW_PASS=$$pass \
	    SLEW_IN=$(ECO_DIR)/slew/slew$$((pass - 1)).odb SLEW_OUT=$(ECO_DIR)/slew/slew$$pass.odb \
	    $(ECO_SCRIPTS)/retry.sh $(ECO_DIR)/logs/8_eco_slew$$pass.log $(ECO_DIR)/retry/8_eco_slew$$pass.cells 4 \
	    $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit $(ECO_SCRIPTS)/slew.tcl || exit 1; \
	done
	@mv $(ECO_DIR)/slew/slew3.odb $(ECO_DIR)/8_slew.odb

# a repeater beside the driver of each long data net that still slews over the mark after the
# slew round (flow/mpt_stash_eco/drive.tcl; reads 8_slew.odb, writes 8_eco.odb, kept as
# 8_drive.odb)
$(eval $(call content_hash,$(ECO_DIR)/8_drive.hash,$(ECO_DIR)/8_slew.odb $(ECO_SCRIPTS)/drive.tcl $(ECO_SCRIPTS)/route_retry.tcl $(ECO_SCRIPTS)/retry.sh $(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/constraints/mpt_stash.func.sdc $(BACKEND_SHARED)))
$(ECO_DIR)/8_drive.odb: $(ECO_DIR)/8_drive.hash
	@rm -f $(ECO_DIR)/8_eco-failed.odb $(ECO_DIR)/8_eco.odb $(ECO_DIR)/8_drive.odb
	$(call eco_retry_stage,$(ECO_SCRIPTS)/drive.tcl,8_eco_drive.log,4)
	@mv $(ECO_DIR)/8_eco.odb $(ECO_DIR)/8_drive.odb

# setup repair on the routed database's own extraction after the drive round
# (flow/mpt_stash_eco/setup.tcl; reads 8_drive.odb, writes 8_eco.odb)
$(eval $(call content_hash,$(ECO_DIR)/8_eco.hash,$(ECO_DIR)/8_drive.odb $(ECO_SCRIPTS)/setup.tcl $(ECO_SCRIPTS)/route_retry.tcl $(ECO_SCRIPTS)/retry.sh $(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/constraints/mpt_stash.func.sdc $(BACKEND_SHARED)))
$(ECO_DIR)/8_eco.odb: $(ECO_DIR)/8_eco.hash
	@rm -f $(ECO_DIR)/8_eco-failed.odb $(ECO_DIR)/8_eco.odb
	$(call eco_retry_stage,$(ECO_SCRIPTS)/setup.tcl,8_eco_setup.log,4)

endif

$(eval $(call content_hash,$(ECO_DIR)/final.hash,$(ECO_DIR)/8_eco.odb $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/constraints/mpt_stash.func.sdc $(BACKEND_SHARED)))
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.hash
	@rm -f $(ECO_DIR)/final.gds
	$(call eco_stage,$(FLOW_ROOT)/flow/finish.tcl,final.log)

$(eval $(call content_hash,$(ECO_DIR)/views.hash,$(ECO_DIR)/final.gds $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/constraints/mpt_stash.func.sdc $(FLOW_SHARED)))
$(ECO_DIR)/views/mpt_stash.lef: $(ECO_DIR)/views.hash
	@rm -rf $(ECO_DIR)/views
	$(call eco_views,SS)
	$(call eco_views,TT)
	$(call eco_views,FF)

# $(call eco_views,CORNER)
define eco_views
	@mkdir -p $(ECO_DIR)/logs
	@echo "mpt_stash_eco: views at $(1)"
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=mpt_stash FLOW_DIR=$(ECO_DIR) FLOW_CORNER=$(1) \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit $(FLOW_ROOT)/flow/views.tcl > $(ECO_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/views_$(1).log; exit 1; }
endef

# The ECO's clock tree against the signed-off stash's (flow/mpt_stash_eco/clock_diff.tcl):
# clock cells added and removed, and sinks whose clock driver changed. It gives the [frozen]
# except list of signoff/mpt_stash_eco.toml, and fails if that list differs from it.
.PHONY: eco-clock-diff eco-clock-diff-bad
ECO_CLOCK_TOML ?= $(ECO_ROOT)/signoff/mpt_stash_eco.toml
eco-clock-diff: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/clock_diff
	@env CLOCK_DB=$(ECO_START) CLOCK_OUT=$(ECO_DIR)/clock_diff/start.txt $(OPENROAD) -no_init -no_splash -exit $(ECO_SCRIPTS)/clock_diff.tcl > $(ECO_DIR)/clock_diff/start.log 2>&1
	@env CLOCK_DB=$(ECO_DIR)/final.odb CLOCK_OUT=$(ECO_DIR)/clock_diff/final.txt $(OPENROAD) -no_init -no_splash -exit $(ECO_SCRIPTS)/clock_diff.tcl > $(ECO_DIR)/clock_diff/final.log 2>&1
	@test -s $(ECO_DIR)/clock_diff/start.txt && test -s $(ECO_DIR)/clock_diff/final.txt
	@cd $(ECO_DIR)/clock_diff && sort start.txt > start.sorted && sort final.txt > final.sorted && \
	  { comm -13 start.sorted final.sorted | awk '$$1 == "cell" {print $$2}'; \
	    comm -23 start.sorted final.sorted | awk '$$1 == "cell" {print $$2}'; \
	    comm -13 start.sorted final.sorted | awk '$$1 == "sink" {print $$2}'; } | tr -d '\\' | sort -u > changed.txt
	@echo "mpt_stash_eco: clock tree, $$(wc -l < $(ECO_DIR)/clock_diff/changed.txt) cells and sinks changed (build/mpt_stash_eco/clock_diff/changed.txt)"
	@sed -n '/^except = \[/,/^\]/p' $(ECO_CLOCK_TOML) | sed -n 's/^ *"\(.*\)",$$/\1/p' > $(ECO_DIR)/clock_diff/except.txt
	@grep -v '^slew_clk' $(ECO_DIR)/clock_diff/changed.txt > $(ECO_DIR)/clock_diff/changed_registers.txt || true
	@grep -v '^slew_clk\*$$' $(ECO_DIR)/clock_diff/except.txt | sort > $(ECO_DIR)/clock_diff/except_registers.txt
	@diff $(ECO_DIR)/clock_diff/changed_registers.txt $(ECO_DIR)/clock_diff/except_registers.txt \
	  || { echo "mpt_stash_eco: the [frozen] except list differs from the clock tree's difference"; exit 1; }
	@echo "mpt_stash_eco: the [frozen] except list matches the clock tree's difference"

# the same comparison with one moved register left out of a copy of the list: it must fail
eco-clock-diff-bad: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/clock_diff_bad
	@awk '/^except = \[/ {e=1} e && /\$$_DFF_P_",$$/ && !done {done=1; next} {print}' $(ECO_ROOT)/signoff/mpt_stash_eco.toml > $(ECO_DIR)/clock_diff_bad/mpt_stash_eco.toml
	@! cmp -s $(ECO_ROOT)/signoff/mpt_stash_eco.toml $(ECO_DIR)/clock_diff_bad/mpt_stash_eco.toml
	@if $(MAKE) --no-print-directory eco-clock-diff ECO_CLOCK_TOML=$(ECO_DIR)/clock_diff_bad/mpt_stash_eco.toml > $(ECO_DIR)/clock_diff_bad/run.log 2>&1; then \
	  echo "mpt_stash_eco: the clock tree comparison passed a list with a register left out"; exit 1; \
	else echo "mpt_stash_eco: the clock tree comparison refused a list with a register left out, as it should"; fi

# figures that sign-off does not measure (scripts/measure.tcl), on the ECO stash's final
# database, with the patched bench's workload log (make eco-sim). The script judges
# utilization against the frozen stash's 50% within one point; the ECO's own bound is 50%
# within two points (the specification's ECO targets), which is judged here instead.
.PHONY: eco-measure
eco-measure: $(ECO_DIR)/final.gds
	@rm -rf $(FLOW_BUILD)/measure_eco && mkdir -p $(FLOW_BUILD)/measure_eco
	@test -f "$(ECO_TREE)/build/sim/test=workload.log" || { echo "eco-measure: no patched workload log, run make eco-sim"; exit 1; }
	@env FLOW_ROOT=$(ECO_ROOT) MEASURE_LEVEL=mpt_stash MEASURE_DIR=$(FLOW_BUILD)/measure_eco MEASURE_DB=$(ECO_DIR)/final.odb \
	  MEASURE_BENCH_LOG="$(ECO_TREE)/build/sim/test=workload.log" \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit $(ECO_ROOT)/scripts/measure.tcl > $(FLOW_BUILD)/measure_eco/mpt_stash.log 2>&1 \
	  || echo "eco-measure: the script reports a failed row (its exit code), judged below"
	@test -f $(FLOW_BUILD)/measure_eco/mpt_stash.rows || { echo "eco-measure: the measurement did not finish"; exit 1; }
	@awk -F'\t' '{ printf "%-10s %-22s %-12s %-30s %-7s %s\n", "mpt_stash_eco", $$2, $$3, $$4, $$5, $$7 }' $(FLOW_BUILD)/measure_eco/mpt_stash.rows
	@! awk -F'\t' '$$5 == "fail" && $$2 != "utilization"' $(FLOW_BUILD)/measure_eco/mpt_stash.rows | grep -q .
	@awk -F'\t' '$$2 == "utilization" { v = $$3 + 0; found = 1; \
	    printf "mpt_stash_eco utilization %.2f%% against the ECO'"'"'s 50%% within 2 points: %s\n", v, (v >= 48.0 && v <= 52.0) ? "pass" : "fail"; \
	    exit (v >= 48.0 && v <= 52.0) ? 0 : 1 } END { if (!found) exit 1 }' $(FLOW_BUILD)/measure_eco/mpt_stash.rows

# flat timing of the top with the ECO's stash (scripts/flat_timing.sh), from a folder whose
# build/ holds the signed-off top and slices and the ECO stash under the frozen levels' names;
# each level is read from its sign-off's netlist and extraction where they are newer than its
# routed database (the ECO stash's from its own sign-off in the patched copy), else from its
# flow's, as in make flat-timing
ECO_FLAT_ROOT := $(FLOW_BUILD)/eco/flat_root
.PHONY: eco-flat-timing
eco-flat-timing: $(ECO_DIR)/final.gds
	@rm -rf $(ECO_FLAT_ROOT) $(FLOW_BUILD)/flat_eco
	@mkdir -p $(ECO_FLAT_ROOT)/build/signoff $(FLOW_BUILD)/flat_eco
	@for dir in scripts constraints flow; do ln -s $(ECO_ROOT)/$$dir $(ECO_FLAT_ROOT)/$$dir; done
	@ln -s $(FLOW_BUILD)/mpt_top $(ECO_FLAT_ROOT)/build/mpt_top
	@ln -s $(FLOW_BUILD)/mpt_slice $(ECO_FLAT_ROOT)/build/mpt_slice
	@ln -s $(ECO_DIR) $(ECO_FLAT_ROOT)/build/mpt_stash
	@ln -s $(FLOW_BUILD)/signoff/mpt_top $(ECO_FLAT_ROOT)/build/signoff/mpt_top
	@ln -s $(FLOW_BUILD)/signoff/mpt_slice $(ECO_FLAT_ROOT)/build/signoff/mpt_slice
	@ln -s $(ECO_TREE)/build/signoff/mpt_stash_eco $(ECO_FLAT_ROOT)/build/signoff/mpt_stash
	@ln -s $(FLOW_BUILD)/flat_eco $(ECO_FLAT_ROOT)/build/flat
	cd $(ECO_FLAT_ROOT) && FLOW_HOME=$(FLOW_HOME) bash scripts/flat_timing.sh $(FLAT_STAGE) build/flat

# The top keeps its signed-off netlist and layout; its GDS is merged again, with the ECO's
# stash layout in place of the signed-off one, and its database is the signed-off top's DEF
# read over the ECO stash's abstract (flow/mpt_stash_eco/top.tcl). Its netlist, DEF and
# parasitics are the signed-off top's, linked beside them for the hand-off.
ECO_TOP_DIR := $(FLOW_BUILD)/mpt_top_eco
ECO_KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_TOP_BLOCK_GDS := $(FLOW_BUILD)/mpt_slice/final.gds $(ECO_DIR)/final.gds
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: eco-top eco-signoff

eco-top: $(ECO_TOP_DIR)/final.gds

ECO_TOP_LEFS := $(FLOW_BUILD)/mpt_slice/views/mpt_slice.lef $(ECO_DIR)/views/mpt_stash.lef
$(eval $(call content_hash,$(ECO_TOP_DIR)/final.hash,$(FLOW_BUILD)/mpt_top/final.def $(FLOW_BUILD)/mpt_top/final.odb $(FLOW_BUILD)/mpt_top/klayout.lyt $(FLOW_ROOT)/flow/mpt_top/merge_gds.py $(ECO_TOP_BLOCK_GDS) $(ECO_TOP_LEFS) $(ECO_SCRIPTS)/top.tcl))
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.hash
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "mpt_top_eco: GDS with the ECO's stash"
	@$(PYTHON_EXE) $(FLOW_ROOT)/flow/mpt_top/merge_gds.py $(FLOW_BUILD)/mpt_top/klayout.lyt $(FLOW_BUILD)/mpt_top/final.def mpt_top $@ \
	  $(subst $(space),$(comma),$(ECO_KIT_GDS)) $(subst $(space),$(comma),$(ECO_TOP_BLOCK_GDS)) fakeram_256x128 > $(ECO_TOP_DIR)/logs/merge.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_TOP_DIR)/logs/merge.log; exit 1; }
	@rm -f $(ECO_TOP_DIR)/final.odb
	@env FLOW_HOME=$(FLOW_HOME) ECO_TOP_LEFS="$(ECO_TOP_LEFS)" ECO_TOP_DEF=$(FLOW_BUILD)/mpt_top/final.def \
	  ECO_TOP_DB=$(ECO_TOP_DIR)/final.odb ECO_TOP_FROZEN_DB=$(FLOW_BUILD)/mpt_top/final.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(ECO_SCRIPTS)/top.tcl > $(ECO_TOP_DIR)/logs/top.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_TOP_DIR)/logs/top.log; exit 1; }
	@grep '^eco top:' $(ECO_TOP_DIR)/logs/top.log
	@for file in final.v final.spef final.def; do ln -sfn ../mpt_top/$$file $(ECO_TOP_DIR)/$$file; done

# sign-off of the ECO at both levels, from the patched copy, after the unchanged slice's sign-off
# again there, whose bench runs through the patched stash RTL (every run is made, and the target
# fails if any does; an OPEN verdict exits 0). make signoff runs make eco-measure and
# eco-flat-timing after it.
# With SIGNOFF_RECORD set, each run takes --record in the copy, and the ECO levels' rows of the
# copy's runs/signoff.csv are then written into the checkout's, the other rows kept.
ECO_JOBS ?= 4
SIGNOFF_RECORD ?=
eco-signoff: eco-views eco-top eco-tree
	@failed=0; \
	for level in mpt_slice_eco mpt_stash_eco mpt_top_eco; do \
	  (cd $(ECO_TREE) && $(SIGNOFF) run signoff/$$level.toml -j $(ECO_JOBS) --out build/signoff/$$level $(if $(SIGNOFF_RECORD),--record)) || failed=1; \
	done; \
	if [ -n "$(SIGNOFF_RECORD)" ]; then \
	  python3 $(ECO_ROOT)/scripts/record_rows.py $(ECO_TREE)/runs/signoff.csv $(ECO_ROOT)/runs/signoff.csv \
	    mpt_slice_eco mpt_stash_eco mpt_top_eco || failed=1; \
	fi; \
	test $$failed -eq 0

# The proof of the cuts must fail on a bad pair: here each read port's forwarding output is
# paired with the other port's, which the equivalence cannot prove. The target passes only
# if changed.tcl stops with the cut named.
.PHONY: eco-bad-cut
ECO_BAD_CUT := $(ECO_DIR)/bad_cut
eco-bad-cut: eco-tree
	@mkdir -p $(ECO_BAD_CUT)
	@printf 'rd0_entry_forward rd1_forward\nrd1_entry_forward rd0_forward\n' > $(ECO_BAD_CUT)/cuts.txt
	@if env FLOW_HOME=$(FLOW_HOME) ECO_FROZEN_RTL="$(STASH_RTL)" ECO_PATCHED_RTL="$(ECO_STASH_RTL)" \
	  ECO_CHANGED=$(ECO_BAD_CUT)/changed.txt ECO_REGISTERS=$(ECO_BAD_CUT)/registers.txt \
	  ECO_CUTS=$(ECO_BAD_CUT)/cuts.txt ECO_UNCHANGED=$(ECO_BAD_CUT)/unchanged_wires.txt \
	  yosys -q -l $(ECO_BAD_CUT)/changed.log -c $(ECO_SCRIPTS)/changed.tcl > $(ECO_BAD_CUT)/stdout.log 2>&1; then \
	  echo "eco-bad-cut: FAIL, the bad cut was taken as proved"; exit 1; \
	fi
	@grep -q 'cut rd0_entry_forward = rd1_forward of the signed-off design is not proved' $(ECO_BAD_CUT)/changed.log $(ECO_BAD_CUT)/stdout.log \
	  || { echo "eco-bad-cut: FAIL, changed.tcl stopped for another reason (see $(ECO_BAD_CUT))"; tail -5 $(ECO_BAD_CUT)/stdout.log; exit 1; }
	@echo "eco-bad-cut: the bad cut was refused"
