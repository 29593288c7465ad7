# Hand-off views for chip integration, written from each level's final database into
# build/handoff/LEVEL/, with a manifest of sizes and checksums. Included after mk/flow.mk,
# whose FLOW_BUILD it reads.

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR := $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF_ROOT)/build/handoff-work
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
OPENROAD ?= openroad
STA ?= sta
FLOW_HOME ?= /opt/orfs/flow

# The ECO levels are read from build/mpt_stash_eco and build/mpt_top_eco (make eco-stash and
# make eco-top). Every level is handed off; a missing database fails the hand-off.
HANDOFF_KNOWN := mpt_slice mpt_stash mpt_top mpt_stash_eco mpt_top_eco
HANDOFF_LEVELS ?= $(HANDOFF_KNOWN)

# partitions that each top is timed with, as hand-off levels
HANDOFF_PARTITIONS_mpt_top ?= mpt_slice mpt_stash
HANDOFF_PARTITIONS_mpt_top_eco ?= mpt_slice mpt_stash_eco

# An ECO level keeps its frozen level's cell name and, unless HANDOFF_SDC_LEVEL_MODE names
# another file, its constraints.
handoff_cell = $(patsubst %_eco,%,$(1))
handoff_sdc = $(or $(HANDOFF_SDC_$(1)_$(2)),$(HANDOFF_ROOT)/constraints/$(call handoff_cell,$(1)).$(2).sdc)
handoff_inputs = $(addprefix $(FLOW_BUILD)/$(1)/,final.odb final.gds final.v final.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))
handoff_partition_libs = $(foreach level,$(HANDOFF_PARTITIONS_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(call handoff_cell,$(level))_$(corner).lib))
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(2).gds $(2).v $(2).lef $(2).outline.txt insertion.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc))
handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(2).$(mode).check)
handoff_arcs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)_$(corner).arcs)

# The final databases are never prerequisites here, because the flow has rules for them and
# would rebuild a level whose scripts changed since it was built. Each input is read through a
# content hash that changes only with the file, so the hand-off takes whatever database exists.
# $(call handoff_stamp,STAMP,FILE)
define handoff_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; echo "handoff: cannot read $(2)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call handoff_session,LEVEL,TOOL,SCRIPT,LOG,SETTINGS)
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@echo "handoff $(1): $(notdir $(4))"
	@env FLOW_ROOT=$(HANDOFF_ROOT) FLOW_HOME=$(FLOW_HOME) HANDOFF_CELL=$(call handoff_cell,$(1)) \
	  HANDOFF_SOURCE=$(FLOW_BUILD)/$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	  HANDOFF_PARTITIONS="$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_PARTITIONS_$(1)))" $(5) \
	  $(2) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/$(3) > $(HANDOFF_WORK)/$(1)/$(4) 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(4); exit 1; }
endef

# $(call handoff_corner,LEVEL,CELL,CORNER)
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(2)_$(3).spef: $(HANDOFF_WORK)/$(1)/final.spef.hash
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/final.spef $$@

$(HANDOFF_DIR)/$(1)/$(2)_$(3).lib: $(HANDOFF_WORK)/$(1)/final.odb.hash $(HANDOFF_DIR)/$(1)/$(2)_$(3).spef $(call handoff_sdc,$(1),func) \
  $(HANDOFF_SCRIPTS)/liberty.tcl $(HANDOFF_SCRIPTS)/libraries.tcl $(call handoff_partition_libs,$(1))
	@rm -f $$@ $(HANDOFF_WORK)/$(1)/$(2)_$(3).arcs
	$(call handoff_session,$(1),$(OPENROAD),liberty.tcl,liberty_$(3).log,HANDOFF_CORNER=$(3) HANDOFF_SDC=$(call handoff_sdc,$(1),func))
	@test -s $$@ || { echo "handoff $(1): no Liberty at $(3)"; exit 1; }
endef

# $(call handoff_mode,LEVEL,CELL,MODE)
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(2).$(3).sdc: $(HANDOFF_WORK)/$(1)/final.odb.hash $(HANDOFF_DIR)/$(1)/$(2)_ss.spef $(HANDOFF_DIR)/$(1)/$(2)_ff.spef \
  $(call handoff_sdc,$(1),$(3)) $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/libraries.tcl $(call handoff_partition_libs,$(1))
	@rm -f $$@
	$(call handoff_session,$(1),$(OPENROAD),sdc.tcl,sdc_$(3).log,HANDOFF_MODE=$(3) HANDOFF_SDC=$(call handoff_sdc,$(1),$(3)))
	@test -s $$@ || { echo "handoff $(1): no SDC for $(3)"; exit 1; }

# the SDC read back into sta with the hand-off netlist, Liberty and parasitics
$(HANDOFF_WORK)/$(1)/$(2).$(3).check: $(HANDOFF_DIR)/$(1)/$(2).$(3).sdc $(HANDOFF_DIR)/$(1)/$(2).v \
  $(HANDOFF_DIR)/$(1)/$(2)_ss.spef $(HANDOFF_DIR)/$(1)/$(2)_ff.spef $(call handoff_partition_libs,$(1)) \
  $(HANDOFF_SCRIPTS)/check_sdc.tcl $(HANDOFF_SCRIPTS)/libraries.tcl
	@rm -f $$@
	$(call handoff_session,$(1),$(STA),check_sdc.tcl,check_$(3).log,HANDOFF_MODE=$(3))
	@cat $$@
endef

# $(call handoff_level,LEVEL,CELL)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2).gds: $(HANDOFF_WORK)/$(1)/final.gds.hash
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(2).v: $(HANDOFF_WORK)/$(1)/final.v.hash
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/final.v $$@

$(HANDOFF_DIR)/$(1)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2).outline.txt &: $(HANDOFF_WORK)/$(1)/final.odb.hash $(HANDOFF_SCRIPTS)/abstract.tcl
	@rm -f $(HANDOFF_DIR)/$(1)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2).outline.txt
	$(call handoff_session,$(1),$(OPENROAD),abstract.tcl,abstract.log)

$(HANDOFF_DIR)/$(1)/insertion.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib)
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/insertion_$(corner).txt) > $$@

$(foreach file,final.odb final.gds final.v final.spef,$(eval $(call handoff_stamp,$(HANDOFF_WORK)/$(1)/$(file).hash,$(FLOW_BUILD)/$(1)/$(file))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(mode))))
endef

$(foreach level,$(HANDOFF_KNOWN),$(eval $(call handoff_level,$(level),$(call handoff_cell,$(level)))))

.PHONY: handoff handoff-inputs handoff-views handoff-bad-sdc

# A level that is asked for but lacks a database, a constraint file or its partitions stops
# the hand-off before anything is written.
handoff-inputs:
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  echo " $(HANDOFF_KNOWN) " | grep -qF " $$level " || { echo "handoff: $$level is not a level of the design ($(HANDOFF_KNOWN))"; failed=1; }; \
	done; \
	for pair in $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)=,$(call handoff_inputs,$(level)))); do \
	  file=$${pair#*=}; test -s $$file || { echo "handoff $${pair%%=*}: missing $${file#$(HANDOFF_ROOT)/}"; failed=1; }; \
	done; \
	for pair in $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)=,$(HANDOFF_PARTITIONS_$(level)))); do \
	  echo " $(HANDOFF_LEVELS) " | grep -qF " $${pair#*=} " || { echo "handoff $${pair%%=*}: its partition $${pair#*=} is not among HANDOFF_LEVELS"; failed=1; }; \
	done; \
	test $$failed -eq 0

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level),$(call handoff_cell,$(level))) $(call handoff_checks,$(level),$(call handoff_cell,$(level))))

handoff: handoff-inputs
	@rm -f $(HANDOFF_DIR)/MANIFEST
	@$(MAKE) --no-print-directory handoff-views HANDOFF_LEVELS="$(HANDOFF_LEVELS)"
	@env HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" \
	  HANDOFF_FILES="$(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level),$(call handoff_cell,$(level))))" \
	  HANDOFF_CHECKS="$(foreach level,$(HANDOFF_LEVELS),$(call handoff_checks,$(level),$(call handoff_cell,$(level))))" \
	  HANDOFF_ARCS="$(foreach level,$(HANDOFF_LEVELS),$(call handoff_arcs,$(level),$(call handoff_cell,$(level))))" \
	  HANDOFF_SOURCES="$(foreach level,$(HANDOFF_LEVELS),$(FLOW_BUILD)/$(level)/final.odb)" \
	  bash $(HANDOFF_SCRIPTS)/manifest.sh

# The read-back check must fail on bad input: a port that the netlist lacks, a port budget
# moved by 50 ps and a line that sources a tool file, each in a copy of the slice's SDC, and
# a copy of the slice's netlist in which one net no longer matches its parasitics.
HANDOFF_BAD := $(HANDOFF_WORK)/mpt_slice/bad
handoff-bad-sdc: $(HANDOFF_WORK)/mpt_slice/mpt_slice.func.check
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/port $(HANDOFF_BAD)/budget $(HANDOFF_BAD)/source $(HANDOFF_BAD)/netlist
	@for case in port budget source netlist; do \
	  for file in mpt_slice.v mpt_slice_ss.spef mpt_slice_ff.spef mpt_slice.func.sdc; do \
	    ln -s $(HANDOFF_DIR)/mpt_slice/$$file $(HANDOFF_BAD)/$$case/$$file; \
	  done; \
	done
	@rm $(HANDOFF_BAD)/port/mpt_slice.func.sdc $(HANDOFF_BAD)/budget/mpt_slice.func.sdc $(HANDOFF_BAD)/source/mpt_slice.func.sdc $(HANDOFF_BAD)/netlist/mpt_slice.v
	@sed 's/get_ports {acc_rd0_en}/get_ports {acc_rd0_enable}/' $(HANDOFF_DIR)/mpt_slice/mpt_slice.func.sdc > $(HANDOFF_BAD)/port/mpt_slice.func.sdc
	@sed '/-max .*get_ports {acc_rd0_en}\]/s/^set_input_delay 400\.0000/set_input_delay 450.0000/' $(HANDOFF_DIR)/mpt_slice/mpt_slice.func.sdc > $(HANDOFF_BAD)/budget/mpt_slice.func.sdc
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/mpt_slice/mpt_slice.func.sdc; } > $(HANDOFF_BAD)/source/mpt_slice.func.sdc
	@sed 's/\b_00000_\b/_00000_renamed/g' $(HANDOFF_DIR)/mpt_slice/mpt_slice.v > $(HANDOFF_BAD)/netlist/mpt_slice.v
	@for case in port:"not found" budget:"with the committed SDC" source:"names a file or a path" netlist:"netlist and parasitics"; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  env FLOW_ROOT=$(HANDOFF_ROOT) FLOW_HOME=$(FLOW_HOME) HANDOFF_CELL=mpt_slice HANDOFF_OUT=$(HANDOFF_BAD)/$$name \
	    HANDOFF_WORK=$(HANDOFF_BAD)/$$name HANDOFF_EXPECT=$(HANDOFF_WORK)/mpt_slice HANDOFF_MODE=func \
	    $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl > $(HANDOFF_BAD)/$$name/check.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -m1 '^handoff sdc' $(HANDOFF_BAD)/$$name/check.log); \
	  if [ $$status -eq 0 ] || ! echo "$$result" | grep -qF "$$expect"; then \
	    echo "handoff-bad-sdc: FAIL, the $$name case was not caught: $${result:-no result, see $(HANDOFF_BAD)/$$name/check.log}"; exit 1; \
	  fi; \
	  echo "handoff-bad-sdc: $$name case caught: $$result"; \
	done
