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

.PHONY: scan-shift flat-timing

scan-shift:
	cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) SCAN_BREAK="$(SCAN_BREAK)" bash scripts/scan_shift.sh $(SCAN_STAGE) $(SCAN_DIR)

flat-timing:
	cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) bash scripts/flat_timing.sh $(FLAT_STAGE) $(FLAT_DIR)
