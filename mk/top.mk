# Clock tree, routing, repair and finishing of the top. Included after mk/backend.mk, whose
# content hashes and OpenROAD stage it reuses. The partitions are read as their views, the
# slow Liberty at the slow corner and the fast one at the fast corner, with the clock insertion
# written beside them, and their GDS is merged into the top's.

TOP_BLOCK_VIEWS := $(FLOW_BLOCK_LEFS_mpt_top) $(FLOW_BLOCK_LIBS_mpt_top) \
  $(subst _ss.lib,_ff.lib,$(filter %_ss.lib,$(FLOW_BLOCK_LIBS_mpt_top))) \
  $(wildcard $(addsuffix insertion.txt,$(dir $(FLOW_BLOCK_LEFS_mpt_top))))
TOP_BLOCK_GDS ?= $(FLOW_BUILD)/mpt_slice/final.gds $(FLOW_BUILD)/mpt_stash/final.gds
TOP_SHARED := $(BACKEND_SHARED) $(addprefix $(FLOW_ROOT)/flow/mpt_top/,partitions.tcl one_corner.tcl clock_report.tcl) $(TOP_BLOCK_VIEWS)
TOP_DIR := $(FLOW_BUILD)/mpt_top
TOP_SDC := $(FLOW_ROOT)/constraints/mpt_top.func.sdc

.PHONY: tree-top cts-top groute-top route-top eco-top final-top
tree-top: $(TOP_DIR)/6_tree.odb
cts-top: $(TOP_DIR)/6_cts.odb
groute-top: $(TOP_DIR)/7_groute.odb
route-top: $(TOP_DIR)/7_route.odb
eco-top: $(TOP_DIR)/8_eco.odb
final-top: $(TOP_DIR)/final.gds

# the tree and its balance at the slow corner alone, then repair at both corners
$(eval $(call content_hash,$(TOP_DIR)/6_tree.hash,$(TOP_DIR)/5_place.odb $(FLOW_ROOT)/flow/mpt_top/clock_tree.tcl $(TOP_SDC) $(TOP_SHARED)))
$(TOP_DIR)/6_tree.odb: $(TOP_DIR)/6_tree.hash
	$(call openroad_stage,mpt_top,$(FLOW_ROOT)/flow/mpt_top/clock_tree.tcl,6_tree.log)

$(eval $(call content_hash,$(TOP_DIR)/6_cts.hash,$(TOP_DIR)/6_tree.odb $(FLOW_ROOT)/flow/mpt_top/cts.tcl $(TOP_SDC) $(TOP_SHARED)))
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.hash
	$(call openroad_stage,mpt_top,$(FLOW_ROOT)/flow/mpt_top/cts.tcl,6_cts.log)

$(eval $(call content_hash,$(TOP_DIR)/7_groute.hash,$(TOP_DIR)/6_cts.odb $(FLOW_ROOT)/flow/mpt_top/route.tcl $(TOP_SDC) $(TOP_SHARED)))
$(TOP_DIR)/7_groute.odb: export FLOW_ROUTE_STEP = global
$(TOP_DIR)/7_groute.odb: $(TOP_DIR)/7_groute.hash
	$(call openroad_stage,mpt_top,$(FLOW_ROOT)/flow/mpt_top/route.tcl,7_groute.log)

$(eval $(call content_hash,$(TOP_DIR)/7_route.hash,$(TOP_DIR)/7_groute.odb $(FLOW_ROOT)/flow/mpt_top/route.tcl $(TOP_SHARED)))
$(TOP_DIR)/7_route.odb: export FLOW_ROUTE_STEP = detailed
$(TOP_DIR)/7_route.odb: $(TOP_DIR)/7_route.hash
	@rm -f $(TOP_DIR)/7_route-failed.odb
	$(call openroad_stage,mpt_top,$(FLOW_ROOT)/flow/mpt_top/route.tcl,7_route.log)

# timing repair and clock balance on extracted parasitics, with every placed cell locked
# A second round starts from the first one's routing, because rerouting the resized clock
# drivers moved the partition pins by up to 13 ps at FF, and one hold repair left a 1 ps miss.
$(eval $(call content_hash,$(TOP_DIR)/8_eco1.hash,$(TOP_DIR)/7_route.odb $(FLOW_ROOT)/flow/mpt_top/eco.tcl $(FLOW_ROOT)/flow/extract.tcl $(TOP_SDC) $(TOP_SHARED)))
$(TOP_DIR)/8_eco1.odb: export FLOW_ECO_START = 7_route.odb
$(TOP_DIR)/8_eco1.odb: export FLOW_ECO_RESULT = 8_eco1.odb
$(TOP_DIR)/8_eco1.odb: export FLOW_ECO_TAG = eco
$(TOP_DIR)/8_eco1.odb: $(TOP_DIR)/8_eco1.hash
	@rm -f $(TOP_DIR)/eco-failed.odb
	$(call openroad_stage,mpt_top,$(FLOW_ROOT)/flow/mpt_top/eco.tcl,8_eco1.log)

$(eval $(call content_hash,$(TOP_DIR)/8_eco.hash,$(TOP_DIR)/8_eco1.odb $(FLOW_ROOT)/flow/mpt_top/eco.tcl $(FLOW_ROOT)/flow/extract.tcl $(TOP_SDC) $(TOP_SHARED)))
$(TOP_DIR)/8_eco.odb: export FLOW_ECO_START = 8_eco1.odb
$(TOP_DIR)/8_eco.odb: export FLOW_ECO_RESULT = 8_eco.odb
$(TOP_DIR)/8_eco.odb: export FLOW_ECO_TAG = eco2
$(TOP_DIR)/8_eco.odb: $(TOP_DIR)/8_eco.hash
	@rm -f $(TOP_DIR)/eco2-failed.odb
	$(call openroad_stage,mpt_top,$(FLOW_ROOT)/flow/mpt_top/eco.tcl,8_eco.log)

$(eval $(call content_hash,$(TOP_DIR)/final.hash,$(TOP_DIR)/8_eco.odb $(FLOW_ROOT)/flow/mpt_top/finish.tcl $(FLOW_ROOT)/flow/mpt_top/merge_gds.py $(TOP_SDC) $(TOP_SHARED) $(TOP_BLOCK_GDS)))
$(TOP_DIR)/final.gds: export FLOW_BLOCK_GDS = $(TOP_BLOCK_GDS)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.hash
	@rm -f $(TOP_DIR)/final.gds
	$(call openroad_stage,mpt_top,$(FLOW_ROOT)/flow/mpt_top/finish.tcl,final.log)
