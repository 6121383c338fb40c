# Tile flow: recombiner_tile through ORFS, one database per stage

TILE_DIR     := build/tile
TILE_RESULTS := $(TILE_DIR)/results
TILE_REPORTS := $(TILE_DIR)/reports
TILE_LOGS    := $(TILE_DIR)/logs
TILE_STAMPS  := $(TILE_DIR)/stamps
TILE_CONFIG  := flow/recombiner_tile/config.mk

TILE_RTL := rtl/recombiner_params.vh rtl/recombiner_clock_gate.v $(sort $(wildcard rtl/recombiner_tile*.v))
TILE_SDC := constraints/recombiner_tile.func.sdc

# Files that each stage reads besides its input database
TILE_COMMON := $(TILE_CONFIG) $(TILE_SDC) flow/lib/parasitics.tcl flow/lib/connect_supplies.tcl
TILE_FLOORPLAN_FILES    := $(TILE_COMMON) scripts/scan_stitch.tcl \
  $(addprefix flow/recombiner_tile/,scan.tcl pins.tcl floorplan.tcl pdn.tcl)
TILE_GLOBAL_PLACE_FILES := $(TILE_COMMON) scripts/scan_stitch.tcl flow/lib/enable_tree.tcl flow/recombiner_tile/place.tcl
TILE_PLACE_FILES        := $(TILE_COMMON) flow/recombiner_tile/detail_place.tcl
TILE_CTS_FILES          := $(TILE_COMMON) \
  $(addprefix flow/recombiner_tile/,cts.mk cts.tcl clock_balance.tcl detail_place.tcl)
TILE_ROUTE_FILES        := $(TILE_COMMON) flow/recombiner_tile/route.mk flow/recombiner_tile/global_route.tcl \
  flow/recombiner_tile/detail_place.tcl
TILE_ECO_FILES          := $(TILE_ROUTE_FILES) flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/timing_check.tcl \
  flow/recombiner_tile/eco_place.tcl

# Hand-off paths, also read by the top level
TILE_SYNTH_V := $(TILE_RESULTS)/1_2_yosys.v
TILE_ODB     := $(TILE_RESULTS)/6_final.odb
TILE_GDS     := $(TILE_RESULTS)/6_final.gds
TILE_NETLIST := $(TILE_RESULTS)/6_final.v
TILE_LEF     := $(TILE_RESULTS)/recombiner_tile.lef
TILE_LIB_SLOW := $(TILE_RESULTS)/recombiner_tile_slow.lib
TILE_LIB_FAST := $(TILE_RESULTS)/recombiner_tile_fast.lib
TILE_LIB_TYPICAL := $(TILE_RESULTS)/recombiner_tile_typical.lib

# The platform sets DONT_USE_CELLS with '=', so it is only overridden from
# the command line. DFFHQx4 is kept out because the scan swap needs QN flops.
# Synthesis maps to LVT and RVT only. Given SLVT as well, ABC made 38% of the
# cells SLVT, over the specification's 28%, so SLVT is left to timing repair.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS = $(ORFS_MAKE) \
  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
  FLOW_ROOT=$(CURDIR) \
  WORK_HOME=$(abspath $(TILE_DIR)) \
  RESULTS_DIR=$(abspath $(TILE_RESULTS)) \
  REPORTS_DIR=$(abspath $(TILE_REPORTS)) \
  LOG_DIR=$(abspath $(TILE_LOGS)) \
  OBJECTS_DIR=$(abspath $(TILE_DIR)/objects) \
  NUM_CORES=$(NUM_CORES)

TILE_SETTINGS = $(TILE_DONT_USE) $(FLOW_HOME)

# Stage inputs
$(TILE_STAMPS)/synth: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TILE_CONFIG) $(TILE_SDC),$(TILE_SYNTH_DONT_USE) $(FLOW_HOME))
$(TILE_STAMPS)/floorplan: $(TILE_RESULTS)/1_synth.odb FORCE
	$(call stamp,$@,$< $(TILE_FLOORPLAN_FILES),$(TILE_SETTINGS))
$(TILE_STAMPS)/global_place: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(TILE_GLOBAL_PLACE_FILES),$(TILE_SETTINGS))
$(TILE_STAMPS)/place: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$@,$< $(TILE_PLACE_FILES),$(TILE_SETTINGS))
$(TILE_STAMPS)/cts: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$< $(TILE_CTS_FILES),$(TILE_SETTINGS))
$(TILE_STAMPS)/global_route: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TILE_ROUTE_FILES),$(TILE_SETTINGS))
$(TILE_STAMPS)/route: $(TILE_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$< $(TILE_ROUTE_FILES),$(TILE_SETTINGS))
$(TILE_STAMPS)/eco: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$< $(TILE_ECO_FILES),$(TILE_SETTINGS))
$(TILE_STAMPS)/final: $(TILE_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$< $(TILE_ROUTE_FILES),$(TILE_SETTINGS))

# Stages
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan
$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/global_place
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-cts
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/global_route
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_1_grt

# Routed tile
# The signed-off tile is the routed tile of release 1.0 (flow/lib/release.mk),
# whose RTL is the current one. It passes through the repair and finishing
# stages below unchanged, and equivalence is proved against the current
# synthesis. TILE_LAYOUT=new routes the tile from its own floorplan instead.
TILE_LAYOUT ?= release

ifeq ($(TILE_LAYOUT),release)
$(TILE_STAMPS)/release: $(TILE_RESULTS)/1_synth.odb FORCE
	@test -f $(BASE_TILE_RESULTS)/6_final.odb || { echo "no release tile: make base-tile first"; exit 1; }
	$(call stamp,$@,$(BASE_TILE_RESULTS)/6_final.odb $(BASE_TILE_RESULTS)/6_final.sdc,$(TILE_SETTINGS))
$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/release
	cp $(BASE_TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/5_route.sdc
	cp $(BASE_TILE_RESULTS)/6_final.odb $@
else
$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endif

# Timing as sign-off reads it
# Each mode at each corner in a session of its own (flow/lib/timing_check.tcl),
# from the shell variables odb, spef and out.
TILE_CHECK_TIMING = for mode in $(TILE_MODES); do for corner in slow fast typical; do \
  $(TILE_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/timing_check.tcl RUN_LOG_NAME_STEM=check_$${mode}_$$corner \
    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' CHECK_CORNER=$$corner \
    CHECK_SDC=$(abspath constraints/recombiner_tile).$$mode.sdc \
    CHECK_ODB=$$odb CHECK_SPEF=$$spef CHECK_OUT=$$out/$${mode}_$$corner.txt \
    CHECK_HOLD_MARGIN=8 CHECK_CLOCK_SLEW=60 > /dev/null || exit 1; \
  done; done

# The ECO repairs against extracted wires and writes the filled database
# that the finishing stage reads. Extraction runs in a session of its own.
$(TILE_RESULTS)/6_1_fill.odb: $(TILE_STAMPS)/eco
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  EXTRACT_ODB=$(abspath $(TILE_RESULTS)/5_route.odb) EXTRACT_SPEF=$(abspath $(TILE_RESULTS)/5_route.spef)
	@odb=$(abspath $(TILE_RESULTS)/5_route.odb); spef=$(abspath $(TILE_RESULTS)/5_route.spef); \
	  out=$(abspath $(TILE_RESULTS))/eco_checks; rm -rf $$out; mkdir -p $$out; $(TILE_CHECK_TIMING)
	python3 scripts/timing_summary.py $(TILE_RESULTS)/eco_checks
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(FLOW_LIB)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco ECO_SPEF=$(abspath $(TILE_RESULTS)/5_route.spef) \
	  ECO_SDC=$(abspath $(TILE_SDC)) ECO_PLACE_TCL=$(abspath flow/recombiner_tile/eco_place.tcl) \
	  ECO_CHECKS=$(abspath $(TILE_RESULTS))/eco_checks
$(TILE_RESULTS)/6_final.odb: $(TILE_STAMPS)/final
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-6_final.sdc do-6_report do-gds

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-global-route tile-route tile-eco tile-final
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-global-route: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-eco: $(TILE_RESULTS)/6_1_fill.odb
tile-final: $(TILE_RESULTS)/6_final.odb

.PHONY: tile-clean
tile-clean:
	rm -rf $(TILE_DIR)

# Checks and reports
TILE_REPORT_ODB ?= $(TILE_RESULTS)/3_place.odb
TILE_REPORT_SPEF = $(if $(filter $(TILE_ODB),$(TILE_REPORT_ODB)),$(abspath $(TILE_RESULTS)/6_final.spef))
TILE_REGION_ODB ?= $(firstword $(wildcard $(TILE_RESULTS)/6_final.odb) $(TILE_RESULTS)/3_place.odb)
TILE_MODES := func shift

.PHONY: tile-report tile-region tile-region-bad tile-ci tile-views
tile-report:
	@for mode in $(TILE_MODES); do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/stage_report.tcl RUN_LOG_NAME_STEM=report_$$mode \
	    REPORT_ODB=$(abspath $(TILE_REPORT_ODB)) REPORT_MODE=$$mode REPORT_SPEF=$(TILE_REPORT_SPEF) \
	    REPORT_SDC=$(abspath constraints/recombiner_tile.$$mode.sdc) || exit 1; \
	done

# Timing of the final tile as sign-off reads it, as a table; fails on a miss
# tile-timing-release gives the same table for the released tile, which the
# ECO started from.
TILE_TIMING_RESULTS ?= $(TILE_RESULTS)
TILE_TIMING_OUT ?= $(TILE_REPORTS)/timing

.PHONY: tile-timing tile-timing-release
tile-timing:
	@test -f $(TILE_TIMING_RESULTS)/6_final.spef || { echo "no $(TILE_TIMING_RESULTS)/6_final.spef"; exit 1; }
	@odb=$(abspath $(TILE_TIMING_RESULTS)/6_final.odb); spef=$(abspath $(TILE_TIMING_RESULTS)/6_final.spef); \
	  out=$(abspath $(TILE_TIMING_OUT)); rm -rf $$out; mkdir -p $$out; $(TILE_CHECK_TIMING)
	python3 scripts/timing_summary.py --fail $(TILE_TIMING_OUT)

tile-timing-release:
	$(MAKE) --no-print-directory tile-timing TILE_TIMING_RESULTS=$(BASE_TILE_RESULTS) TILE_TIMING_OUT=$(TILE_REPORTS)/timing_release

tile-region:
	@mkdir -p $(OWN_REPORTS)
	set -o pipefail; TILE_ODB=$(TILE_REGION_ODB) openroad -exit -no_init -no_splash -threads 1 scripts/tile_region.tcl \
	  | tee $(OWN_REPORTS)/tile_region.rpt

# Passes only when the report fails on the same tile with one history cell
# moved out of its fence
tile-region-bad:
	@mkdir -p $(TILE_DIR)/region_bad
	TILE_ODB=$(TILE_REGION_ODB) BAD_ODB=$(TILE_DIR)/region_bad/tile.odb \
	  openroad -exit -no_init -no_splash -threads 1 scripts/region_bad_case.tcl
	@if TILE_ODB=$(TILE_DIR)/region_bad/tile.odb openroad -exit -no_init -no_splash -threads 1 \
	    scripts/tile_region.tcl > $(TILE_DIR)/region_bad/report.log 2>&1; then \
	  echo "region report passed a tile with a history cell outside its fence"; exit 1; \
	fi
	@grep "^REGION FAIL" $(TILE_DIR)/region_bad/report.log

# CI: synthesis through global placement, then the flow checks in every mode
tile-ci: $(TILE_RESULTS)/3_3_place_gp.odb
	@for mode in $(TILE_MODES); do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    CHECK_ODB=$(abspath $<) CHECK_MODE=$$mode \
	    CHECK_SDC=$(abspath constraints/recombiner_tile.$$mode.sdc) || exit 1; \
	done

# Views for the top: LEF and one Liberty file per corner
# Parasitics come from the final SPEF when the views are written from the
# final database, and from placement estimates otherwise. The typical view
# serves power and IR drop at the top. The database is not a prerequisite
# here: a make that only writes views must never start a stage of its own
# beside a flow run in the same folder.
TILE_VIEW_ODB ?= $(TILE_ODB)
TILE_VIEW_SPEF = $(if $(filter $(TILE_ODB),$(TILE_VIEW_ODB)),$(abspath $(TILE_RESULTS)/6_final.spef))
TILE_VIEW = $(TILE_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/views.tcl \
  VIEW_ODB=$(abspath $(TILE_VIEW_ODB)) VIEW_SDC=$(abspath constraints/recombiner_tile.func.sdc) \
  VIEW_SPEF=$(TILE_VIEW_SPEF)

tile-views:
	@test -f $(TILE_VIEW_ODB) || { echo "no database $(TILE_VIEW_ODB)"; exit 1; }
	$(TILE_VIEW) RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow \
	  VIEW_LIB=$(abspath $(TILE_LIB_SLOW)) VIEW_LEF=$(abspath $(TILE_LEF))
	$(TILE_VIEW) RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast \
	  VIEW_LIB=$(abspath $(TILE_LIB_FAST))
	$(TILE_VIEW) RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' VIEW_LIB=$(abspath $(TILE_LIB_TYPICAL))

# Passes only when the ECO stops on a sign-off reading whose worst setup
# slack at the slow corner is 1 ps off what its own session reads
ECO_BAD := $(TILE_DIR)/eco_reading_bad

.PHONY: eco-reading-bad
eco-reading-bad:
	@test -f $(TILE_RESULTS)/eco_checks/func_slow.txt || { echo "no $(TILE_RESULTS)/eco_checks: make tile-eco first"; exit 1; }
	@rm -rf $(ECO_BAD); mkdir -p $(ECO_BAD)/checks
	@cp $(TILE_RESULTS)/eco_checks/*.txt $(ECO_BAD)/checks/
	@awk '$$1 == "worst" && $$2 == "setup" { $$4 = sprintf("%.1f", $$4 + 1.0) } { print }' \
	  $(TILE_RESULTS)/eco_checks/func_slow.txt > $(ECO_BAD)/checks/func_slow.txt
	@if $(TILE_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/eco.tcl RUN_LOG_NAME_STEM=eco_reading_bad ECO_READING_ONLY=1 \
	    ECO_SPEF=$(abspath $(TILE_RESULTS)/5_route.spef) ECO_SDC=$(abspath $(TILE_SDC)) \
	    ECO_CHECKS=$(abspath $(ECO_BAD))/checks > $(ECO_BAD)/eco.log 2>&1; then \
	  echo "the ECO's reading passed a sign-off reading 1 ps off"; exit 1; \
	fi
	@grep "DIFFERS" $(ECO_BAD)/eco.log
	@grep -q "FLW-0950" $(ECO_BAD)/eco.log && echo "the ECO's reading stopped on the doctored sign-off reading"
