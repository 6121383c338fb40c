# Recombiner build: tile and top, RTL to hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_CORES ?= 6
export NUM_CORES
export TMPDIR := /tmp

include flow/lib/common.mk
include flow/recombiner_tile/tile.mk
-include flow/recombiner/top.mk

.PHONY: help
help:
	@echo "Tile stages:  tile-synth tile-floorplan tile-global-place tile-place"
	@echo "              tile-cts tile-global-route tile-route tile-final"
	@echo "Tile checks:  tile-ci tile-report tile-region"
	@echo "Tile views:   tile-views (TILE_VIEW_ODB picks an earlier database)"
	@echo "Other:        tile-clean"
	@$(if $(TOP_HELP),echo "$(TOP_HELP)")
fourstate:
	scripts/fourstate.sh

# Typical view of the tile, which sign-off reads for power and the top's checks
TILE_LIB_TYPICAL := $(TILE_RESULTS)/recombiner_tile_typical.lib

.PHONY: tile-view-typical
tile-view-typical: $(TILE_VIEW_ODB)
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEW_ODB=$(abspath $<) VIEW_SDC=$(abspath constraints/recombiner_tile.func.sdc) \
	  VIEW_SPEF=$(TILE_VIEW_SPEF) VIEW_CORNER=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	  VIEW_LIB=$(abspath $(TILE_LIB_TYPICAL))

# Continuous integration
# The sign-off function checks of both levels run beside the flow.
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_TILE_ODB := $(TILE_RESULTS)/3_3_place_gp.odb

.PHONY: ci ci-function-tile ci-function-top ci-flow docs
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-function-tile ci-function-top ci-flow docs

ci-function-tile:
	signoff run signoff/recombiner_tile.toml --only $(CI_FUNCTION) -j 3 --out build/signoff/ci-tile-function

ci-function-top:
	signoff run signoff/recombiner.toml --only $(CI_FUNCTION) -j 4 --out build/signoff/ci-top-function

ci-flow:
	$(MAKE) --no-print-directory -j1 tile-ci NUM_CORES=4
	$(MAKE) --no-print-directory -j1 tile-views tile-view-typical TILE_VIEW_ODB=$(CI_TILE_ODB) NUM_CORES=4
	signoff run signoff/recombiner_tile.toml --early $(CI_TILE_ODB) -j 4 --out build/signoff/ci-tile-early
	$(MAKE) --no-print-directory -j1 top-global-place TOP_CORES=4
	signoff run signoff/recombiner.toml --early $(TOP_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ci-top-early
	$(MAKE) --no-print-directory -j1 top-floorplan-check
	$(MAKE) --no-print-directory -j1 top-floorplan-check-bad

# Layout pictures for runs/
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 scripts/layout_picture.tcl

.PHONY: pictures
pictures:
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=runs/top-place.png PICTURE_RESOLUTION=0.35 $(PICTURE)

# Documents, with any docutils warning taken as an error
DOCS := $(wildcard doc/*.rst)

docs:
	@mkdir -p build/doc
	@for file in $(DOCS); do \
	  python3 -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html || exit 1; \
	done
	@echo "documents built: $(words $(DOCS))"

# Scan shift through every chain of both levels
.PHONY: scan-shift fourstate
scan-shift:
	scripts/scan_shift.sh
