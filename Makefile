# Recombiner build: tile and top, RTL to hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_CORES ?= 6
export NUM_CORES
export TMPDIR := /tmp

include flow/lib/common.mk
include flow/lib/release.mk
include flow/recombiner_tile/tile.mk
-include flow/recombiner/top.mk
include flow/lib/reports.mk
include flow/lib/flat.mk
include flow/lib/views.mk

.PHONY: help
help:
	@echo "Tile stages:  tile-synth tile-floorplan tile-global-place tile-place"
	@echo "              tile-cts tile-global-route tile-route tile-eco tile-final"
	@echo "Tile checks:  tile-ci tile-report tile-region"
	@echo "Tile views:   tile-views (TILE_VIEW_ODB picks an earlier database)"
	@echo "Hand-off:     views views-check-bad (into VIEWS_DIR, build/views by default)"
	@echo "Other:        tile-clean"
	@$(if $(TOP_HELP),echo "$(TOP_HELP)")
fourstate:
	scripts/fourstate.sh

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
	$(MAKE) --no-print-directory -j1 tile-views TILE_VIEW_ODB=$(CI_TILE_ODB) NUM_CORES=4
	signoff run signoff/recombiner_tile.toml --early $(CI_TILE_ODB) -j 4 --out build/signoff/ci-tile-early
	$(MAKE) --no-print-directory -j1 top-global-place TOP_CORES=4
	signoff run signoff/recombiner.toml --early $(TOP_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ci-top-early
	$(MAKE) --no-print-directory -j1 top-floorplan-check TILE_LAYOUT=new TOP_LAYOUT=new
	$(MAKE) --no-print-directory -j1 top-floorplan-check-bad
	$(MAKE) --no-print-directory -j1 slvt-share-bad ir-report-bad flat-timing-bad timing-check-bad

# Whole sign-off
# Every level from a clean checkout to GDS, the tile's views between them,
# the sign-off command on each level, and the project's own checks with
# their bad cases. The layouts of release 1.0 are first rebuilt from that
# commit, and both levels are signed off on them with the current RTL and
# tests. Independent steps run side by side: the released top's rebuild
# beside the tile's finishing stages and sign-off, and the own checks beside
# the top's sign-off. A step that fails is reported and the rest still run,
# so one pass lists every miss. The run records its figures in
# runs/signoff.csv, to be committed with it; later runs, CI's and the
# release's among them, are held to them.
TILE_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 10
SIGNOFF_RECORD ?= --record
SIGNOFF_LOGS := build/signoff-logs
OWN_CHECKS := timing-check tile-region slvt-share clock-report ir-report flat-timing scan-shift fourstate top-floorplan-check \
  release-kept
OWN_BAD_CASES := timing-check-bad tile-region-bad slvt-share-bad clock-report-bad ir-report-bad flat-timing-bad top-floorplan-check-bad \
  scan-shift-negative fourstate-negative views-check-bad eco-reading-bad release-kept-bad

.PHONY: signoff signoff-tile-branch
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log; \
	started=$$(date +%s); status=0; \
	step() { echo "== $$* ($$(( ($$(date +%s) - started) / 60 )) min)"; "$$@" || { echo "== FAILED: $$*"; status=1; }; }; \
	branch() { local log=$(SIGNOFF_LOGS)/$$1.log; shift; "$$@" > $$log 2>&1; }; \
	step $(MAKE) --no-print-directory base-tile; \
	branch base-top $(MAKE) --no-print-directory base-top & base_top=$$!; \
	branch tile $(MAKE) --no-print-directory signoff-tile-branch & tile=$$!; \
	wait $$base_top || { echo "== FAILED: base-top ($(SIGNOFF_LOGS)/base-top.log)"; status=1; }; \
	echo "== released top rebuilt ($$(( ($$(date +%s) - started) / 60 )) min)"; \
	views=$(SIGNOFF_LOGS)/tile-views.done; \
	while [ ! -f $$views ] && kill -0 $$tile 2>/dev/null; do sleep 20; done; \
	if [ "$$(cat $$views 2>/dev/null)" != 0 ]; then echo "== FAILED: the tile's finishing stages or views"; status=1; fi; \
	echo "== tile views written ($$(( ($$(date +%s) - started) / 60 )) min)"; \
	step $(MAKE) --no-print-directory top-final TOP_CORES=8; \
	step $(MAKE) --no-print-directory views NUM_CORES=4 TOP_CORES=4; \
	branch top signoff run signoff/recombiner.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/recombiner & top=$$!; \
	wait $$tile || { echo "== FAILED: tile branch ($(SIGNOFF_LOGS)/tile.log)"; status=1; }; \
	echo "== tile branch ended ($$(( ($$(date +%s) - started) / 60 )) min)"; \
	for target in $(OWN_CHECKS) $(OWN_BAD_CASES); do \
	  step $(MAKE) --no-print-directory $$target; \
	done; \
	wait $$top || { echo "== FAILED: top sign-off ($(SIGNOFF_LOGS)/top.log)"; status=1; }; \
	for log in base-top tile top; do echo "== log $$log"; grep -E "^(== |SIGNOFF|PASS|FAIL|N/A)" $(SIGNOFF_LOGS)/$$log.log; done; \
	echo "== make signoff: $$(( ($$(date +%s) - started) / 60 )) min on $$(nproc) cores, status $$status"; \
	exit $$status

# The tile's branch: finishing stages, views, then its sign-off. The top's
# stages wait only for the views, which the branch marks as written. The
# stages run at six threads, beside the eight of the released top's rebuild.
signoff-tile-branch:
	@rm -f $(SIGNOFF_LOGS)/tile-views.done; status=0; \
	step() { echo "== $$*"; "$$@" || { echo "== FAILED: $$*"; status=1; }; }; \
	step $(MAKE) --no-print-directory tile-final NUM_CORES=6; \
	step $(MAKE) --no-print-directory tile-views NUM_CORES=4; \
	echo $$status > $(SIGNOFF_LOGS)/tile-views.done; \
	step signoff run signoff/recombiner_tile.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/recombiner_tile; \
	exit $$status

# Layout pictures for runs/
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 scripts/layout_picture.tcl

.PHONY: pictures
pictures:
	PICTURE_ODB=$(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(BASE_TOP_RESULTS)/3_place.odb) \
	  PICTURE_PNG=runs/top-place.png PICTURE_RESOLUTION=0.35 $(PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=runs/top-route.png PICTURE_RESOLUTION=0.4 $(PICTURE)
	PICTURE_ODB=$(TILE_RESULTS)/6_final.odb PICTURE_PNG=runs/tile-route.png PICTURE_RESOLUTION=0.15 $(PICTURE)

# Documents, with any docutils warning taken as an error
DOCS := $(wildcard doc/*.rst)

docs:
	@mkdir -p build/doc
	@for file in $(DOCS); do \
	  python3 -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html || exit 1; \
	done
	@echo "documents built: $(words $(DOCS))"

# Scan shift through every chain of both levels
.PHONY: scan-shift scan-shift-negative fourstate fourstate-negative
scan-shift:
	scripts/scan_shift.sh

scan-shift-negative:
	scripts/scan_shift.sh --negative

fourstate-negative:
	scripts/fourstate.sh --negative
