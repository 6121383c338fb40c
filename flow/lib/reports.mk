# Reports of our own, for targets that signoff does not measure

OWN_REPORTS := build/reports
OWN_REPORT_THREADS := 1

# Latest database of a results folder
latest_odb = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)) $(1)/3_place.odb)

# SLVT share
# The specification allows SLVT on at most 28% of the cells of each level.
SLVT_LIMIT_PCT := 28
SLVT_TILE_ODB ?= $(call latest_odb,$(TILE_RESULTS))
SLVT_TOP_ODB ?= $(call latest_odb,$(TOP_RESULTS))
SLVT = SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
  openroad -exit -no_init -no_splash -threads $(OWN_REPORT_THREADS) scripts/slvt_share.tcl
SLVT_BAD_CASE := tests/cases/slvt_over_limit.def
SLVT_BAD_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_256x32.lef)

.PHONY: slvt-share slvt-share-tile slvt-share-top slvt-share-bad
slvt-share: slvt-share-tile slvt-share-top

slvt-share-tile:
	@mkdir -p $(OWN_REPORTS)
	set -o pipefail; SLVT_ODB=$(SLVT_TILE_ODB) $(SLVT) 2>&1 | tee $(OWN_REPORTS)/slvt_tile.log

slvt-share-top:
	@mkdir -p $(OWN_REPORTS)
	set -o pipefail; SLVT_ODB=$(SLVT_TOP_ODB) $(SLVT) 2>&1 | tee $(OWN_REPORTS)/slvt_top.log

# Passes only when the check fails on 3 SLVT cells of 7
slvt-share-bad:
	@mkdir -p $(OWN_REPORTS)
	@if SLVT_ODB=$(SLVT_BAD_CASE) SLVT_LEFS='$(SLVT_BAD_LEFS)' $(SLVT) > $(OWN_REPORTS)/slvt_bad.log 2>&1; then \
	  echo "SLVT share passed $(SLVT_BAD_CASE)"; exit 1; \
	fi
	@grep "^SLVT FAIL: 42.9% of 7 cells, limit 28.0%" $(OWN_REPORTS)/slvt_bad.log

# Clock arrival at the registers, one session per corner
# At the top, each tile's registers must sit within 30 ps of the spine
# registers' mean, the window that sign-off gives the port registers inside
# the tile. The tile's insertion comes from its own report at the same
# corner, which must be made on the tile database whose views the top read,
# unless CLOCK_TILE_INSERTION_PS gives it (for one corner).
CLOCK_CORNERS := slow fast
CLOCK_TILE_LIMIT_PS := 30
CLOCK_TILE_INSERTION_PS ?=
CLOCK_TILE_ODB ?= $(call latest_odb,$(TILE_RESULTS))
CLOCK_TOP_ODB ?= $(call latest_odb,$(TOP_RESULTS))
CLOCK_SETTINGS = RUN_SCRIPT=$(abspath scripts/clock_report.tcl) LOG_DIR=$(abspath $(OWN_REPORTS)) \
  NUM_CORES=$(OWN_REPORT_THREADS) CLOCK_TILE_LIMIT_PS=$(CLOCK_TILE_LIMIT_PS)
CLOCK_TILE = $(TILE_ORFS) run $(CLOCK_SETTINGS) CLOCK_ODB=$(abspath $(CLOCK_TILE_ODB)) \
  CLOCK_SPEF=$(abspath $(wildcard $(basename $(CLOCK_TILE_ODB)).spef)) \
  CLOCK_SDC=$(abspath constraints/recombiner_tile.func.sdc)
CLOCK_TOP = $(TOP_ORFS) run $(CLOCK_SETTINGS) CLOCK_ODB=$(abspath $(CLOCK_TOP_ODB)) \
  CLOCK_SPEF=$(abspath $(wildcard $(basename $(CLOCK_TOP_ODB)).spef)) \
  CLOCK_SDC=$(abspath constraints/recombiner.func.sdc)
tile_insertion = $$(sed -n 's/^Insertion of clk from its pin: \([-0-9.]*\) ps.*/\1/p' $(OWN_REPORTS)/clock_tile_$(1).log)

.PHONY: clock-report clock-report-tile clock-report-top clock-report-bad
clock-report: clock-report-tile clock-report-top

clock-report-tile:
	@mkdir -p $(OWN_REPORTS)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(CLOCK_TILE) RUN_LOG_NAME_STEM=clock_tile_$$corner CLOCK_CORNER=$$corner || status=1; \
	done; \
	exit $$status

clock-report-top:
	@mkdir -p $(OWN_REPORTS)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  insertion=$(or $(CLOCK_TILE_INSERTION_PS),$(call tile_insertion,$$corner)); \
	  $(CLOCK_TOP) RUN_LOG_NAME_STEM=clock_top_$$corner CLOCK_CORNER=$$corner \
	    CLOCK_TILE_INSERTION_PS=$$insertion || status=1; \
	done; \
	exit $$status

# Passes only when the check fails on a tile insertion 100 ps longer than
# the tile's own report gives
clock-report-bad:
	@mkdir -p $(OWN_REPORTS)
	@insertion=$(call tile_insertion,slow); \
	test -n "$$insertion" || { echo "no tile insertion in $(OWN_REPORTS)/clock_tile_slow.log"; exit 1; }; \
	if $(CLOCK_TOP) RUN_LOG_NAME_STEM=clock_top_bad CLOCK_CORNER=slow \
	    CLOCK_TILE_INSERTION_PS=$$(awk "BEGIN {print $$insertion + 100}") > /dev/null 2>&1; then \
	  echo "clock report passed a tile insertion 100 ps too long"; exit 1; \
	fi
	@grep "^CLOCK FAIL: a tile's registers are +[0-9.]* ps from the spine registers' mean, limit 30.0 ps" \
	  $(OWN_REPORTS)/clock_top_bad.log

# Static IR drop per rail and beside each SRAM, from a sign-off output
# Drops are shares of the specification's 0.63 V supply, against the tile's
# 1.0% and the top's 2.0% of the 3% per rail.
IR_SUPPLY_V := 0.63
IR_SRAM_DISTANCE_UM := 10
IR_TILE_RUN ?= build/signoff/recombiner_tile
IR_TOP_RUN ?= build/signoff/recombiner
IR_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
IR_REPORT = openroad -python -exit -no_init -no_splash -threads $(OWN_REPORT_THREADS) scripts/ir_report.py \
  --supply-v $(IR_SUPPLY_V) --sram-distance-um $(IR_SRAM_DISTANCE_UM)
IR_CASES := $(OWN_REPORTS)/ir_cases
IR_CASE = $(IR_REPORT) --limit-pct 2.0 --database $(IR_CASES)/sram.def \
  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef fakeram7_256x32.lef) --run

.PHONY: ir-report ir-report-tile ir-report-top ir-report-bad
ir-report: ir-report-tile ir-report-top

ir-report-tile:
	@mkdir -p $(OWN_REPORTS)
	set -o pipefail; $(IR_REPORT) --run $(IR_TILE_RUN) --limit-pct 1.0 2>&1 | tee $(OWN_REPORTS)/ir_tile.log

ir-report-top:
	@mkdir -p $(OWN_REPORTS)
	set -o pipefail; $(IR_REPORT) --run $(IR_TOP_RUN) --limit-pct 2.0 --database $(IR_TOP_ODB) 2>&1 \
	  | tee $(OWN_REPORTS)/ir_top.log

# Synthetic sign-off outputs: the good case must pass, and the check must
# fail on a drop over the limit beside the SRAM and on a voltage it cannot read
ir-report-bad:
	@mkdir -p $(IR_CASES)
	@python3 tests/ir_cases.py $(IR_CASES)
	@$(IR_CASE) $(IR_CASES)/good > $(IR_CASES)/good.log 2>&1 || { cat $(IR_CASES)/good.log; exit 1; }
	@for case in over_limit unreadable; do \
	  if $(IR_CASE) $(IR_CASES)/$$case > $(IR_CASES)/$$case.log 2>&1; then \
	    echo "IR report passed the $$case case"; exit 1; \
	  fi; \
	done
	@grep "^IR FAIL: VDD drops 15.0 mV (2.38%) within 10.0 um of u_sram, limit 2.00%" $(IR_CASES)/over_limit.log
	@grep "^IR FAIL: VSS.voltage.csv line 4 is not" $(IR_CASES)/unreadable.log

# Timing as sign-off reads it, both levels (tile-timing, top-timing). The bad
# case passes only when the table fails on check files with one hold miss.
.PHONY: timing-check timing-check-bad
timing-check: tile-timing top-timing

timing-check-bad:
	@mkdir -p $(OWN_REPORTS)
	@if python3 scripts/timing_summary.py --fail tests/timing/hold_miss > $(OWN_REPORTS)/timing_bad.log 2>&1; then \
	  echo "timing table passed tests/timing/hold_miss"; exit 1; \
	fi
	@grep "^TIMING FAIL: 1 misses" $(OWN_REPORTS)/timing_bad.log
