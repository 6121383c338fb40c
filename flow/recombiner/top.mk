# Top flow: recombiner through ORFS, with the tiles as hardened blocks

TOP_DIR     := build/top
TOP_RESULTS := $(TOP_DIR)/results
TOP_REPORTS := $(TOP_DIR)/reports
TOP_LOGS    := $(TOP_DIR)/logs
TOP_STAMPS  := $(TOP_DIR)/stamps
TOP_CONFIG  := flow/recombiner/config.mk
TOP_CORES   ?= 4

TOP_RTL := rtl/recombiner_params.vh $(filter-out rtl/recombiner_tile%,$(sort $(wildcard rtl/recombiner*.v)))
TOP_SDC := constraints/recombiner.func.sdc constraints/recombiner.shift.sdc
TOP_TCL := $(wildcard flow/recombiner/*.tcl) flow/lib/parasitics.tcl flow/lib/connect_supplies.tcl \
           scripts/scan_stitch.tcl

# Tile views
# The tile flow writes them (tile-views). TOP_TILE_* can point elsewhere,
# for example at the views of an earlier tile run.
TOP_TILE_LEF      ?= $(TILE_LEF)
TOP_TILE_LIB_SLOW ?= $(TILE_LIB_SLOW)
TOP_TILE_LIB_FAST ?= $(TILE_LIB_FAST)
TOP_TILE_INSERTION ?= $(basename $(TOP_TILE_LIB_SLOW)).insertion
TOP_TILE_LIB_TYPICAL ?= $(TILE_LIB_TYPICAL)
TOP_TILE_GDS ?= $(TILE_GDS)
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST) $(TOP_TILE_INSERTION)

# Cells
# As in the tile: no DFFHQx4, which has no scan twin, and no SLVT in synthesis.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = $(ORFS_MAKE) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  FLOW_ROOT=$(CURDIR) \
  WORK_HOME=$(abspath $(TOP_DIR)) \
  RESULTS_DIR=$(abspath $(TOP_RESULTS)) \
  REPORTS_DIR=$(abspath $(TOP_REPORTS)) \
  LOG_DIR=$(abspath $(TOP_LOGS)) \
  OBJECTS_DIR=$(abspath $(TOP_DIR)/objects) \
  TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
  TILE_LIB_SLOW=$(abspath $(TOP_TILE_LIB_SLOW)) \
  TILE_LIB_FAST=$(abspath $(TOP_TILE_LIB_FAST)) \
  TILE_INSERTION_SLOW=$(shell cat $(TOP_TILE_INSERTION) 2>/dev/null) \
  TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
  NUM_CORES=$(TOP_CORES)

TOP_SETTINGS = $(TOP_DONT_USE) $(FLOW_HOME)

# Stage inputs
# Synthesis reads the tile as a black box, so only its port list (its RTL
# top module) counts there. The views count from the floorplan on.
$(TOP_STAMPS)/synth: FORCE
	$(call stamp,$@,$(TOP_RTL) rtl/recombiner_tile.v $(TOP_CONFIG) $(TOP_SDC),$(TOP_SYNTH_DONT_USE) $(FLOW_HOME))
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call stamp,$@,$< $(TOP_CONFIG) $(TOP_SDC) $(TOP_TCL) $(TOP_TILE_VIEWS),$(TOP_SETTINGS))
$(TOP_STAMPS)/global_place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_CONFIG) $(TOP_SDC) $(TOP_TCL),$(TOP_SETTINGS))
$(TOP_STAMPS)/place: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$@,$< $(TOP_CONFIG) $(TOP_SDC) $(TOP_TCL),$(TOP_SETTINGS))
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_CONFIG) $(TOP_SDC) $(TOP_TCL),$(TOP_SETTINGS))
$(TOP_STAMPS)/route: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_CONFIG) $(TOP_SDC) $(TOP_TCL),$(TOP_SETTINGS))
$(TOP_STAMPS)/eco: $(TOP_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$< $(TOP_CONFIG) $(TOP_SDC) $(TOP_TCL) flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl \
	  flow/lib/timing_check.tcl $(TOP_TILE_LIB_TYPICAL),$(TOP_SETTINGS))
$(TOP_STAMPS)/final: $(TOP_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$< $(TOP_CONFIG) $(TOP_SDC) $(TOP_TCL) $(TOP_TILE_GDS),$(TOP_SETTINGS))

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/global_place
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-cts

# Routed top
# The signed-off top is the routed top of release 1.0 (flow/lib/release.mk).
# The repair stage below times it with the tile's views and the finishing
# stage merges the tile's GDS, both built from the released tile.
# TOP_LAYOUT=new routes the top from its own floorplan instead.
TOP_LAYOUT ?= release
ifeq ($(TOP_LAYOUT),release)
$(TOP_STAMPS)/release: FORCE
	@test -f $(BASE_TOP_RESULTS)/6_final.odb || { echo "no release top: make base-top first"; exit 1; }
	$(call stamp,$@,$(BASE_TOP_RESULTS)/6_final.odb $(BASE_TOP_RESULTS)/6_final.sdc,$(TOP_SETTINGS))
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/release
	@mkdir -p $(TOP_RESULTS)
	cp $(BASE_TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/5_route.sdc
	cp $(BASE_TOP_RESULTS)/6_final.odb $@
else
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_1_grt
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endif

# Timing as sign-off reads it
# Each mode at each corner in a session of its own (flow/lib/timing_check.tcl),
# from the shell variables odb, spef and out.
TOP_CHECK_TIMING = for mode in $(TOP_MODES); do for corner in slow fast typical; do \
  $(TOP_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/timing_check.tcl RUN_LOG_NAME_STEM=check_$${mode}_$$corner \
    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(abspath $(TOP_TILE_LIB_TYPICAL))' \
    CHECK_CORNER=$$corner CHECK_SDC=$(abspath constraints/recombiner).$$mode.sdc \
    CHECK_ODB=$$odb CHECK_SPEF=$$spef CHECK_OUT=$$out/$${mode}_$$corner.txt \
    CHECK_HOLD_MARGIN=8 CHECK_CLOCK_SLEW=60 > /dev/null || exit 1; \
  done; done

# Repair against extracted wires, as in the tile (flow/lib/eco.tcl)
$(TOP_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/eco
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  EXTRACT_ODB=$(abspath $(TOP_RESULTS)/5_route.odb) EXTRACT_SPEF=$(abspath $(TOP_RESULTS)/5_route.spef)
	@odb=$(abspath $(TOP_RESULTS)/5_route.odb); spef=$(abspath $(TOP_RESULTS)/5_route.spef); \
	  out=$(abspath $(TOP_RESULTS))/eco_checks; rm -rf $$out; mkdir -p $$out; $(TOP_CHECK_TIMING)
	python3 scripts/timing_summary.py $(TOP_RESULTS)/eco_checks
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(FLOW_LIB)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco ECO_SPEF=$(abspath $(TOP_RESULTS)/5_route.spef) \
	  ECO_SDC=$(abspath constraints/recombiner.func.sdc) ECO_CHECKS=$(abspath $(TOP_RESULTS))/eco_checks
$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-6_final.sdc do-6_report do-gds

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-route top-eco top-final top-clean
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_RESULTS)/6_1_fill.odb
top-final: $(TOP_RESULTS)/6_final.odb

top-clean:
	rm -rf $(TOP_DIR)

# Reports
# The stage report of the flow library, in both modes, on the placed top
TOP_REPORT_ODB ?= $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/3_3_place_gp.odb)
TOP_REPORT_SPEF = $(if $(filter %/6_final.odb,$(TOP_REPORT_ODB)),$(abspath $(TOP_RESULTS)/6_final.spef))
TOP_MODES := func shift

# Timing of the final top as sign-off reads it, as a table; fails on a miss
# top-timing-release gives the same table for the released top with the
# released tile's views.
TOP_TIMING_RESULTS ?= $(TOP_RESULTS)
TOP_TIMING_OUT ?= $(TOP_REPORTS)/timing

.PHONY: top-timing top-timing-release
top-timing:
	@test -f $(TOP_TIMING_RESULTS)/6_final.spef || { echo "no $(TOP_TIMING_RESULTS)/6_final.spef"; exit 1; }
	@odb=$(abspath $(TOP_TIMING_RESULTS)/6_final.odb); spef=$(abspath $(TOP_TIMING_RESULTS)/6_final.spef); \
	  out=$(abspath $(TOP_TIMING_OUT)); rm -rf $$out; mkdir -p $$out; $(TOP_CHECK_TIMING)
	python3 scripts/timing_summary.py --fail $(TOP_TIMING_OUT)

top-timing-release:
	$(MAKE) --no-print-directory top-timing TOP_TIMING_RESULTS=$(BASE_TOP_RESULTS) TOP_TIMING_OUT=$(TOP_REPORTS)/timing_release \
	  $(foreach view,LEF LIB_SLOW LIB_FAST LIB_TYPICAL GDS,TOP_TILE_$(view)=$(BASE_TILE_RESULTS)/$(notdir $(TOP_TILE_$(view))))

.PHONY: top-report
top-report:
	@for mode in $(TOP_MODES); do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(FLOW_LIB)/stage_report.tcl RUN_LOG_NAME_STEM=report_$$mode \
	    REPORT_ODB=$(abspath $(TOP_REPORT_ODB)) REPORT_MODE=$$mode REPORT_SPEF=$(TOP_REPORT_SPEF) \
	    REPORT_SDC=$(abspath constraints/recombiner.$$mode.sdc) || exit 1; \
	done

# Floorplan and scan targets of both levels
# Each level is judged on its latest placed database and its flow settings.
# The second target feeds the check a tile with a pin on the wrong edge and
# passes only when the check fails on that pin.
TOP_CHECK = openroad -python -exit scripts/check_floorplan.py
TOP_CHECK_LEVELS ?= tile top
TOP_BAD_CASE := tests/cases/tile_pin_on_north_edge.def

# Released layouts are judged on the release build's databases, which the
# kept check below shows equal to the final ones.
TOP_CHECK_TILE_RESULTS = $(if $(filter release,$(TILE_LAYOUT)),$(BASE_TILE_RESULTS),$(TILE_RESULTS))
TOP_CHECK_TOP_RESULTS = $(if $(filter release,$(TOP_LAYOUT)),$(BASE_TOP_RESULTS),$(TOP_RESULTS))

.PHONY: top-floorplan-check top-floorplan-check-bad
top-floorplan-check:
	@status=0; \
	for level in $(TOP_CHECK_LEVELS); do \
	  case $$level in \
	    tile) $(TOP_CHECK) --level tile --results $(TOP_CHECK_TILE_RESULTS) --config $(TILE_CONFIG) || status=1 ;; \
	    top) $(TOP_CHECK) --level top --results $(TOP_CHECK_TOP_RESULTS) --config $(TOP_CONFIG) || status=1 ;; \
	  esac; \
	done; \
	exit $$status

top-floorplan-check-bad:
	@mkdir -p $(TOP_DIR)
	@if $(TOP_CHECK) --level tile --config $(TILE_CONFIG) --database $(TOP_BAD_CASE) \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --only "tile pin sides" \
	    > $(TOP_DIR)/check_bad_case.log 2>&1; then \
	  echo "floorplan check passed $(TOP_BAD_CASE)"; exit 1; \
	fi
	@grep "^FAIL tile pin sides: sample_valid on north edge" $(TOP_DIR)/check_bad_case.log

TOP_HELP = top-synth top-floorplan top-global-place top-place top-cts top-route top-final top-report \
  top-floorplan-check top-floorplan-check-bad top-clean

# Released layouts kept as built
# The final database of each level must equal the release build's byte for
# byte. The bad case passes only when the check fails at both levels against
# the release build's routed databases, taken before its repair stage.
KEPT_STAGE ?= 6_final

.PHONY: release-kept release-kept-bad
release-kept:
	@status=0; \
	for pair in $(BASE_TILE_RESULTS)/$(KEPT_STAGE).odb:$(TILE_RESULTS)/6_final.odb \
	    $(BASE_TOP_RESULTS)/$(KEPT_STAGE).odb:$(TOP_RESULTS)/6_final.odb; do \
	  start=$${pair%%:*}; final=$${pair#*:}; \
	  if [ ! -f $$start ] || [ ! -f $$final ]; then \
	    echo "KEPT FAIL: no $$start or no $$final"; status=1; \
	  elif cmp -s $$start $$final; then \
	    echo "KEPT PASS: $$final equals the released $$start"; \
	  else \
	    echo "KEPT FAIL: $$final differs from the released $$start"; status=1; \
	  fi; \
	done; \
	exit $$status

release-kept-bad:
	@mkdir -p $(TOP_DIR)
	@if $(MAKE) --no-print-directory release-kept KEPT_STAGE=5_route > $(TOP_DIR)/kept_bad_case.log 2>&1; then \
	  echo "kept check passed the release build's routed databases"; exit 1; \
	fi
	@test $$(grep -c "^KEPT FAIL: .* differs from the released .*5_route.odb" $(TOP_DIR)/kept_bad_case.log) = 2 || \
	  { cat $(TOP_DIR)/kept_bad_case.log; echo "kept check did not fail at both levels"; exit 1; }
	@grep "^KEPT FAIL" $(TOP_DIR)/kept_bad_case.log
