# Clock tree, routing, fill, GDS and abstracts of the partitions. Included after mk/flow.mk,
# whose content hashes and OpenROAD stage these rules reuse: a stage runs again only when the
# content of one of its inputs changes.

BACKEND_SHARED := $(FLOW_SHARED) $(FLOW_ROOT)/flow/corners.tcl
PYTHON_EXE ?= python3
export PYTHON_EXE

# $(call backend_level,SHORT,LEVEL)
define backend_level
.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) views-$(1)
cts-$(1): $(FLOW_BUILD)/$(2)/6_cts.odb
groute-$(1): $(FLOW_BUILD)/$(2)/7_groute.odb
route-$(1): $(FLOW_BUILD)/$(2)/7_route.odb
eco-$(1): $(FLOW_BUILD)/$(2)/8_eco.odb
final-$(1): $(FLOW_BUILD)/$(2)/final.gds
views-$(1): $(FLOW_BUILD)/$(2)/views/$(2).lef

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/6_cts.hash,$(FLOW_BUILD)/$(2)/5_place.odb $(FLOW_ROOT)/flow/cts.tcl $(wildcard $(FLOW_ROOT)/flow/$(2)/scan_order.tcl) $(FLOW_ROOT)/constraints/$(2).func.sdc $(BACKEND_SHARED)))
$(FLOW_BUILD)/$(2)/6_cts.odb: $(FLOW_BUILD)/$(2)/6_cts.hash
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/cts.tcl,6_cts.log)

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/7_groute.hash,$(FLOW_BUILD)/$(2)/6_cts.odb $(FLOW_ROOT)/flow/route.tcl $(FLOW_ROOT)/constraints/$(2).func.sdc $(BACKEND_SHARED)))
$(FLOW_BUILD)/$(2)/7_groute.odb: export FLOW_ROUTE_STEP = global
$(FLOW_BUILD)/$(2)/7_groute.odb: $(FLOW_BUILD)/$(2)/7_groute.hash
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/route.tcl,7_groute.log)

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/7_route.hash,$(FLOW_BUILD)/$(2)/7_groute.odb $(FLOW_ROOT)/flow/route.tcl $(BACKEND_SHARED)))
$(FLOW_BUILD)/$(2)/7_route.odb: export FLOW_ROUTE_STEP = detailed
$(FLOW_BUILD)/$(2)/7_route.odb: $(FLOW_BUILD)/$(2)/7_route.hash
	@rm -f $(FLOW_BUILD)/$(2)/7_route-failed.odb
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/route.tcl,7_route.log)

$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/final.hash,$(FLOW_BUILD)/$(2)/8_eco.odb $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/constraints/$(2).func.sdc $(BACKEND_SHARED)))
$(FLOW_BUILD)/$(2)/final.gds: $(FLOW_BUILD)/$(2)/final.hash
	@rm -f $(FLOW_BUILD)/$(2)/final.gds
	$(call openroad_stage,$(2),$(FLOW_ROOT)/flow/finish.tcl,final.log)

# one session for each corner, so that no view takes the slow corner's figures
$(eval $(call content_hash,$(FLOW_BUILD)/$(2)/views.hash,$(FLOW_BUILD)/$(2)/final.gds $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/constraints/$(2).func.sdc $(FLOW_SHARED)))
$(FLOW_BUILD)/$(2)/views/$(2).lef: $(FLOW_BUILD)/$(2)/views.hash
	@rm -rf $(FLOW_BUILD)/$(2)/views
	$(call views_corner,$(2),SS)
	$(call views_corner,$(2),TT)
	$(call views_corner,$(2),FF)
endef

# $(call views_corner,LEVEL,CORNER)
define views_corner
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "$(1): views at $(2)"
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1) FLOW_CORNER=$(2) \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/views.tcl > $(FLOW_BUILD)/$(1)/logs/views_$(2).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(1)/logs/views_$(2).log; exit 1; }
endef

# $(call eco_one_round,LEVEL): timing repair on extracted parasitics, with every placed cell
# locked
define eco_one_round
$(eval $(call content_hash,$(FLOW_BUILD)/$(1)/8_eco.hash,$(FLOW_BUILD)/$(1)/7_route.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/constraints/$(1).func.sdc $(BACKEND_SHARED)))
$(FLOW_BUILD)/$(1)/8_eco.odb: $(FLOW_BUILD)/$(1)/8_eco.hash
	@rm -f $(FLOW_BUILD)/$(1)/8_eco-failed.odb
	$(call openroad_stage,$(1),$(FLOW_ROOT)/flow/eco.tcl,8_eco.log)
endef

# $(call eco_two_rounds,LEVEL): a level with a round of its own (flow/LEVEL/eco_round.tcl)
# runs it as a stage of its own on the first round's routing, which is kept as 8_eco1.odb
define eco_two_rounds
$(eval $(call content_hash,$(FLOW_BUILD)/$(1)/8_eco1.hash,$(FLOW_BUILD)/$(1)/7_route.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/constraints/$(1).func.sdc $(BACKEND_SHARED)))
$(FLOW_BUILD)/$(1)/8_eco1.odb: $(FLOW_BUILD)/$(1)/8_eco1.hash
	@rm -f $(FLOW_BUILD)/$(1)/8_eco-failed.odb $(FLOW_BUILD)/$(1)/8_eco1.odb
	$(call openroad_stage,$(1),$(FLOW_ROOT)/flow/eco.tcl,8_eco.log)
	@mv $(FLOW_BUILD)/$(1)/8_eco.odb $(FLOW_BUILD)/$(1)/8_eco1.odb
$(eval $(call content_hash,$(FLOW_BUILD)/$(1)/8_eco2.hash,$(FLOW_BUILD)/$(1)/8_eco1.odb $(FLOW_ROOT)/flow/$(1)/eco_round.tcl $(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/constraints/$(1).func.sdc $(BACKEND_SHARED)))
$(FLOW_BUILD)/$(1)/8_eco2.odb: $(FLOW_BUILD)/$(1)/8_eco2.hash
	@rm -f $(FLOW_BUILD)/$(1)/8_eco-failed.odb $(FLOW_BUILD)/$(1)/8_eco2.odb
	$(call openroad_stage,$(1),$(FLOW_ROOT)/flow/$(1)/eco_round.tcl,8_eco_round.log)
	@mv $(FLOW_BUILD)/$(1)/8_eco.odb $(FLOW_BUILD)/$(1)/8_eco2.odb
# The round's own repair of rerouted nets works on estimates, so the first round's repair on
# extracted parasitics (flow/eco.tcl) runs once more on its result, in a folder of its own
# whose 7_route.odb is the round's database. Nets named like an instance are then renamed
# (flow/LEVEL/names.tcl), since a Verilog netlist cannot hold both.
# A slew round (flow/LEVEL/slew_round.tcl) then gives far loads of long nets a buffer of their
# own, on parasitics extracted from the routed database, in up to three passes.
$(eval $(call content_hash,$(FLOW_BUILD)/$(1)/8_eco.hash,$(FLOW_BUILD)/$(1)/8_eco2.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/extract.tcl $(FLOW_ROOT)/flow/$(1)/names.tcl $(FLOW_ROOT)/flow/$(1)/slew_round.tcl $(FLOW_ROOT)/constraints/$(1).func.sdc $(BACKEND_SHARED)))
$(FLOW_BUILD)/$(1)/8_eco.odb: $(FLOW_BUILD)/$(1)/8_eco.hash
	@rm -rf $(FLOW_BUILD)/$(1)/8_eco-failed.odb $(FLOW_BUILD)/$(1)/mend
	@mkdir -p $(FLOW_BUILD)/$(1)/mend
	@ln -s ../8_eco2.odb $(FLOW_BUILD)/$(1)/mend/7_route.odb
	@mkdir -p $(FLOW_BUILD)/$(1)/mend/logs
	@echo "$(1): 8_eco_mend.log"
	@env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1)/mend \
	  FLOW_SYNTH=$(FLOW_BUILD)/$(1)/synth.v FLOW_BLOCK_LIBS="" FLOW_BLOCK_LEFS="" \
	  $(OPENROAD) -no_init -no_splash -threads $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) -exit $(FLOW_ROOT)/flow/eco.tcl > $(FLOW_BUILD)/$(1)/logs/8_eco_mend.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(1)/logs/8_eco_mend.log; exit 1; }
	@env FLOW_NAMES_DB=$(FLOW_BUILD)/$(1)/mend/8_eco.odb $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/flow/$(1)/names.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/8_eco_names.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/8_eco_names.log; exit 1; }
	@ln -s 8_eco.odb $(FLOW_BUILD)/$(1)/mend/slew0.odb
	@for pass in 1 2 3; do \
	  echo "$(1): 8_eco_slew$$$$pass.log"; \
	  env FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_BUILD)/$(1)/mend SLEW_PASS=$$$$pass \
	    SLEW_IN=$(FLOW_BUILD)/$(1)/mend/slew$$$$((pass - 1)).odb SLEW_OUT=$(FLOW_BUILD)/$(1)/mend/slew$$$$pass.odb \
	    $(OPENROAD) -no_init -no_splash -threads $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) -exit $(FLOW_ROOT)/flow/$(1)/slew_round.tcl > $(FLOW_BUILD)/$(1)/logs/8_eco_slew$$$$pass.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/$(1)/logs/8_eco_slew$$$$pass.log; exit 1; }; \
	done
	@mv $(FLOW_BUILD)/$(1)/mend/slew3.odb $(FLOW_BUILD)/$(1)/8_eco.odb
endef

$(eval $(call backend_level,slice,mpt_slice))
$(eval $(call backend_level,stash,mpt_stash))
$(foreach level,mpt_slice mpt_stash,$(eval $(call $(if $(wildcard $(FLOW_ROOT)/flow/$(level)/eco_round.tcl),eco_two_rounds,eco_one_round),$(level))))
