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
	@echo "              tile-cts tile-route tile-final"
	@echo "Tile checks:  tile-ci tile-report tile-region"
	@echo "Tile views:   tile-views (TILE_VIEW_ODB picks an earlier database)"
	@echo "Other:        tile-clean"
	@$(if $(TOP_HELP),echo "$(TOP_HELP)")
fourstate:
	scripts/fourstate.sh
