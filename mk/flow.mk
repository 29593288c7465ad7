# Implementation flow: ORFS synthesis, then the project's own OpenROAD stages. Each stage
# writes a database under build/LEVEL/ and runs again only when the content of one of its
# inputs changes, as recorded in a .hash file beside its output.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
# The stash's detailed routing is the longest stage of the project, so it gets eight threads.
# Results repeat exactly only at the same thread count, so the counts are fixed here.
FLOW_THREADS_mpt_stash ?= 8
FLOW_THREADS_mpt_top ?= 8
OPENROAD ?= openroad
FLOW_BUILD := $(FLOW_ROOT)/build

# ASAP7 maps every flop to DFFHQx4, which has no scan twin. The platform sets this list
# itself, so it must be given on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_RTL := $(FLOW_ROOT)/rtl/mpt_slice.v $(wildcard $(FLOW_ROOT)/rtl/slice_*.v) $(FLOW_ROOT)/rtl/mpt_sram.v $(FLOW_ROOT)/rtl/mpt_clock_gate.v
STASH_RTL := $(FLOW_ROOT)/rtl/mpt_stash.v $(wildcard $(FLOW_ROOT)/rtl/stash_*.v) $(FLOW_ROOT)/rtl/mpt_clock_gate.v
TOP_RTL := $(wildcard $(FLOW_ROOT)/rtl/*.v)

FLOW_SHARED := $(addprefix $(FLOW_ROOT)/flow/,libraries.tcl session.tcl checks.tcl geometry.tcl tracks.tcl)

.PHONY: place synth FORCE
FORCE:

place: place-slice place-stash place-top
synth: synth-slice synth-stash synth-top

# $(call content_hash,HASH,FILES,SETTINGS): HASH changes only when FILES or SETTINGS do
define content_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's|$(FLOW_ROOT)/||' && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call openroad_stage,LEVEL,SCRIPT,LOG)
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "$(1): $(notdir $(3))"
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) \
	  FLOW_SYNTH=$(FLOW_BUILD)/$(1)/synth.v FLOW_BLOCK_LIBS="$(FLOW_BLOCK_LIBS_$(1))" FLOW_BLOCK_LEFS="$(FLOW_BLOCK_LEFS_$(1))" \
	  $(OPENROAD) -no_init -no_splash -threads $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) -exit $(2) > $(FLOW_BUILD)/$(1)/logs/$(3) 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(1)/logs/$(3); exit 1; }
endef

# synthesis of one level through ORFS at the slow corner
# $(call synth_level,SHORT,LEVEL,RTL)
define synth_level
.PHONY: synth-$(1)
synth-$(1): $(FLOW_BUILD)/$(2)/synth.v

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/synth.hash,$(3) $(FLOW_ROOT)/flow/$(2)/config.mk $(wildcard $(FLOW_ROOT)/flow/$(2)/synth.tcl) $(FLOW_ROOT)/flow/orfs.mk,$(FLOW_DONT_USE)))

$(FLOW_BUILD)/$(2)/synth.v: $(FLOW_BUILD)/$(2)/synth.hash
	@rm -rf $(FLOW_BUILD)/$(2)/orfs
	@mkdir -p $(FLOW_BUILD)/$(2)/logs
	@echo "$(2): synthesis"
	@env MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(2)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(2)/orfs MPT_ROOT=$(FLOW_ROOT) MPT_$(shell echo $(1) | tr a-z A-Z)_RTL="$(3)" \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  $(FLOW_BUILD)/$(2)/orfs/results/asap7/$(2)/base/1_2_yosys.v > $(FLOW_BUILD)/$(2)/logs/synth.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(2)/logs/synth.log; exit 1; }
	@cp $(FLOW_BUILD)/$(2)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(FLOW_BUILD)/$(2)/synth_stat.txt
	@cp $(FLOW_BUILD)/$(2)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@
	@grep -m1 -E '^ +[0-9]+ +[0-9.E+]+ +cells$$$$' $(FLOW_BUILD)/$(2)/synth_stat.txt
endef

$(eval $(call synth_level,slice,mpt_slice,$(SLICE_RTL)))
$(eval $(call synth_level,stash,mpt_stash,$(STASH_RTL)))
$(eval $(call synth_level,top,mpt_top,$(TOP_RTL)))

# placement stages of one level; EXTRA_INPUTS are the views of hardened blocks, which the
# floorplan and the timing-driven stages read
# $(call place_level,SHORT,LEVEL,PDN_SCRIPT,EXTRA_INPUTS)
define place_level
.PHONY: floorplan-$(1) scan-$(1) pdn-$(1) gpl-$(1) place-$(1) check-floorplan-$(1)
floorplan-$(1): $(FLOW_BUILD)/$(2)/1_floorplan.odb
scan-$(1): $(FLOW_BUILD)/$(2)/2_scan.odb
pdn-$(1): $(FLOW_BUILD)/$(2)/3_pdn.odb
gpl-$(1): $(FLOW_BUILD)/$(2)/4_global.odb
place-$(1): $(FLOW_BUILD)/$(2)/5_place.odb

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/1_floorplan.hash,$(FLOW_BUILD)/$(2)/synth.v $(FLOW_ROOT)/flow/$(2)/floorplan.tcl $(FLOW_SHARED) $(4)))
$(FLOW_BUILD)/$(2)/1_floorplan.odb: $(FLOW_BUILD)/$(2)/1_floorplan.hash
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/$(2)/floorplan.tcl,1_floorplan.log)

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/2_scan.hash,$(FLOW_BUILD)/$(2)/1_floorplan.odb $(FLOW_ROOT)/flow/scan_swap.tcl $(FLOW_SHARED)))
$(FLOW_BUILD)/$(2)/2_scan.odb: $(FLOW_BUILD)/$(2)/2_scan.hash
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/scan_swap.tcl,2_scan.log)

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/3_pdn.hash,$(FLOW_BUILD)/$(2)/2_scan.odb $(3) $(FLOW_SHARED)))
$(FLOW_BUILD)/$(2)/3_pdn.odb: $(FLOW_BUILD)/$(2)/3_pdn.hash
	$(call openroad_stage,$(2),$(3),3_pdn.log)

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/4_global.hash,$(FLOW_BUILD)/$(2)/3_pdn.odb $(FLOW_ROOT)/flow/global_place.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/constraints/$(2).func.sdc $(FLOW_SHARED) $(4)))
$(FLOW_BUILD)/$(2)/4_global.odb: $(FLOW_BUILD)/$(2)/4_global.hash
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/global_place.tcl,4_global.log)

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/5_place.hash,$(FLOW_BUILD)/$(2)/4_global.odb $(FLOW_ROOT)/flow/detail_place.tcl $(FLOW_ROOT)/constraints/$(2).func.sdc $(FLOW_SHARED) $(4)))
$(FLOW_BUILD)/$(2)/5_place.odb: $(FLOW_BUILD)/$(2)/5_place.hash
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/detail_place.tcl,5_place.log)

check-floorplan-$(1): $(FLOW_BUILD)/$(2)/5_place.odb
	$(call openroad_stage,$(2),$(FLOW_ROOT)/scripts/check_floorplan.tcl,check_floorplan.log)
	@cat $(FLOW_BUILD)/$(2)/logs/check_floorplan.log | grep -E '^(pass|fail|floorplan)'
endef

$(eval $(call place_level,slice,mpt_slice,$(FLOW_ROOT)/flow/pdn_partition.tcl))
$(eval $(call place_level,stash,mpt_stash,$(FLOW_ROOT)/flow/pdn_partition.tcl))

# placement-stage views of the partitions for the top
# $(call abstract_level,SHORT,LEVEL)
define abstract_level
.PHONY: abstract-$(1)
abstract-$(1): $(FLOW_BUILD)/$(2)/$(2).lef

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/abstract.hash,$(FLOW_BUILD)/$(2)/5_place.odb $(FLOW_ROOT)/flow/abstract.tcl $(FLOW_ROOT)/constraints/$(2).func.sdc $(FLOW_SHARED)))
$(FLOW_BUILD)/$(2)/$(2).lef $(FLOW_BUILD)/$(2)/$(2).lib &: $(FLOW_BUILD)/$(2)/abstract.hash
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/abstract.tcl,abstract.log)
endef

$(eval $(call abstract_level,slice,mpt_slice))
$(eval $(call abstract_level,stash,mpt_stash))

FLOW_BLOCK_LEFS_mpt_top := $(foreach level,mpt_slice mpt_stash,$(or $(wildcard $(FLOW_BUILD)/$(level)/views/$(level).lef),$(FLOW_BUILD)/$(level)/$(level).lef))
FLOW_BLOCK_LIBS_mpt_top := $(foreach level,mpt_slice mpt_stash,$(if $(wildcard $(FLOW_BUILD)/$(level)/views/$(level).lef),$(FLOW_BUILD)/$(level)/views/$(level)_ss.lib,$(FLOW_BUILD)/$(level)/$(level).lib))
$(eval $(call place_level,top,mpt_top,$(FLOW_ROOT)/flow/mpt_top/pdn.tcl,$(FLOW_BLOCK_LEFS_mpt_top) $(FLOW_BLOCK_LIBS_mpt_top)))

# landing checks: constraints of every level on what the landing builds (the stash's global
# placement, the other levels' netlists), and the floorplan check on the stash's placement
SIGNOFF ?= signoff
.PHONY: early-mpt_slice early-mpt_stash early-mpt_top check-floorplan

early-mpt_slice: $(FLOW_BUILD)/mpt_slice/synth.v
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/mpt_slice.toml --early $<

early-mpt_stash: $(FLOW_BUILD)/mpt_stash/4_global.odb
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/mpt_stash.toml --early $<

early-mpt_top: $(FLOW_BUILD)/mpt_top/synth.v
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/mpt_top.toml --early $<

# The keep-outs are judged on legal positions: global placement lets a cell stand a few
# nanometres past the core's edge.
check-floorplan: $(FLOW_BUILD)/mpt_stash/5_place.odb
	@mkdir -p $(FLOW_BUILD)/mpt_stash/logs
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=mpt_stash FLOW_DIR=$(FLOW_BUILD)/mpt_stash FLOW_DB=$< \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/mpt_stash/logs/check_floorplan_place.log 2>&1; \
	  status=$$?; grep -E '^(pass|fail|floorplan)' $(FLOW_BUILD)/mpt_stash/logs/check_floorplan_place.log; \
	  [ $$status -eq 0 ] || { tail -5 $(FLOW_BUILD)/mpt_stash/logs/check_floorplan_place.log; exit 1; }
