SHELL := /bin/bash
LEVELS := mpt_slice mpt_stash mpt_top
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all test ci signoff lock function early clean-signoff

all: place

include mk/sim.mk
include mk/model.mk
include mk/flow.mk

lock:
	$(SIGNOFF) lock

# landing checks: lock, design and bench at every level, the stash through
# global placement, early constraint checks and the floorplan check
test: ci
ci:
	bash scripts/ci.sh

function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$$level-function || exit 1; \
	done

signoff: route
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level || exit 1; \
	done
