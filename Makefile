SHELL := /bin/bash
LEVELS := mpt_slice mpt_stash mpt_top
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all test ci signoff layout lock function early clean-signoff

all: place

include mk/sim.mk
include mk/model.mk
include mk/flow.mk
include mk/backend.mk
include mk/checks.mk
-include mk/top.mk
-include mk/measure.mk
include mk/handoff.mk
include mk/eco.mk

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

# every level to GDS, the partitions' views first, then sign-off of each level
layout: views-slice views-stash
	$(MAKE) final-top

# then the late change: the ECO on the stash and the top with its views, each under its own
# configuration (scripts/signoff_all.sh orders the builds and runs sign-offs beside them), and
# the project's own checks on the databases that were signed off (xcheck, measure, scan-shift,
# flat-timing, eco-sim, eco-measure, eco-flat-timing); every level and check is run, and the
# target fails if any build, sign-off or check does
# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures (sign-off's --record), for the
# run that follows a change which moves them; commit the file afterwards.
SIGNOFF_RECORD ?=
signoff:
	MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" JOBS=$(JOBS) RECORD="$(SIGNOFF_RECORD)" bash scripts/signoff_all.sh

# layout pictures for the documents, drawn from each level's latest database
PICTURE_STAGE ?= 5_place
PICTURE_NAME ?= place
pictures:
	mkdir -p doc/images
	for level in $(LEVELS); do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DB=build/$$level/$(PICTURE_STAGE).odb PICTURE_FILE=doc/images/$${level}_$(PICTURE_NAME).png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > build/picture-$$level.log 2>&1 || exit 1; \
	  test -s doc/images/$${level}_$(PICTURE_NAME).png || { echo "no picture of $$level"; exit 1; }; \
	done

# overview of the routed top for the README. The whole power grid is left out, not only M8 and
# above, because the rails of the empty rows would otherwise hide the port strip.
.PHONY: picture-top
picture-top:
	mkdir -p doc/images
	rm -f doc/images/mpt_top_overview.png
	QT_QPA_PLATFORM=offscreen PICTURE_DB=build/mpt_top/final.odb PICTURE_FILE=doc/images/mpt_top_overview.png \
	  PICTURE_WIDTH=900 PICTURE_HIDE='V7 M8 V8 M9 V9 Pad Nets/Power Nets/Ground {Shape Types/Pin Names}' \
	  PICTURE_MARK='mpt_slice 0 mpt_stash 3' openroad -no_splash -threads 2 -exit scripts/layout_picture.tcl
	test -s doc/images/mpt_top_overview.png
