# Flat timing across the hierarchy: the top with every tile instance linked
# from the tile's own netlist and SPEF, one sta session per mode and corner

FLAT_DIR ?= build/flat
FLAT_LOGS ?= $(FLAT_DIR)

# Inputs
# TILE_DIR and TOP_DIR on the command line take them from another run's
# results, and FLAT_DIR moves the logs.
FLAT_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
FLAT_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
FLAT_TILE_SPEF    ?= $(TILE_RESULTS)/6_final.spef
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= slow fast
FLAT_THREADS      ?= 3

# Parasitics other than extracted ones fail the check unless this is 1,
# which is for development on earlier stages only.
FLAT_ALLOW_ESTIMATES ?= 0

# Libraries of a corner, as the top's flow lists them: the platform's cells
# in ASAP7_USE_VT and the SRAMs, but not the tile's Liberty view. Plain make
# runs the query, because a recipe line with $(MAKE) would run under make -n.
FLAT_LIBRARY_LIST_slow := WC_NLDM_LIB_FILES
FLAT_LIBRARY_LIST_fast := BC_NLDM_LIB_FILES
FLAT_LIBRARIES = make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/recombiner/config.mk) FLOW_ROOT=$(CURDIR) \
  print-$(FLAT_LIBRARY_LIST_$(1)) print-SRAM_LIBS | sed -e 's/^[A-Z_]*: //' | tr '\n' ' '

# $(call flat_session,MODE,CORNER,SDC,LOG,TOP NETLIST,TILE NETLIST,TOP SPEF,TILE SPEF,ALLOW ESTIMATES)
flat_session = set -o pipefail; mkdir -p $(dir $(4)); rm -f $(4); \
  libraries=$$($(call FLAT_LIBRARIES,$(2))) && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$libraries" FLAT_SDC=$(3) \
  FLAT_TOP_NETLIST=$(5) FLAT_TILE_NETLIST=$(6) FLAT_TOP_SPEF=$(7) FLAT_TILE_SPEF=$(8) \
  FLAT_ALLOW_ESTIMATES=$(9) \
  sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl 2>&1 | tee $(4)

flat_main_session = $(call flat_session,$(1),$(2),constraints/recombiner.$(1).sdc,$(FLAT_LOGS)/$(1)-$(2).log,$\
  $(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TILE_SPEF),$(FLAT_ALLOW_ESTIMATES))

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# Every session
# All of them run, even after a failure, and the summary lists each.
define flat_all_sessions
@status=0; \
	$(foreach session,$(FLAT_SESSIONS),( $(call flat_main_session,$(firstword $(subst -, ,$(session))),$(lastword $(subst -, ,$(session)))) ) || status=1; ) \
	for session in $(FLAT_SESSIONS); do \
	  printf '%-11s ' $$session; \
	  grep -h '^FLAT TIMING' $(FLAT_LOGS)/$$session.log || echo "no result"; \
	  grep -h '^flat_\(setup\|hold\)_\(wns_ps\|tns_ps\|violating_endpoints\)' $(FLAT_LOGS)/$$session.log \
	    | tr '\n' ' ' | sed -e 's/^/            /' -e 's/$$/\n/'; \
	done | tee $(FLAT_LOGS)/summary.txt; \
	exit $$status
endef

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat-timing:
	$(flat_all_sessions)

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	@$(call flat_main_session,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))

# Development inputs
# Netlists written from the latest database of each level before its final
# one. A database with its extracted SPEF beside it (the tile's 5_route
# before the ECO) keeps that SPEF, and any other gets one from placement
# estimates. The flat run on estimates is marked as such and is never a pass.
FLAT_DEV := $(FLAT_DIR)/dev
FLAT_DEV_TILE_ODB ?= $(lastword $(wildcard $(addprefix $(TILE_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb)))
FLAT_DEV_TOP_ODB  ?= $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb)))

define FLAT_DEV_EXPORT
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(FLAT_EXPORT_ODB)
if {[file exists $$::env(FLAT_EXPORT_SDC)]} {
  read_sdc $$::env(FLAT_EXPORT_SDC)
}
source $$::env(FLOW_ROOT)/flow/lib/parasitics.tcl
estimate_parasitics -placement -spef_file $$::env(FLAT_EXPORT_SPEF)
write_verilog -remove_cells [find_physical_only_masters] $$::env(FLAT_EXPORT_VERILOG)
endef

# One corner is loaded, so that the estimate writes one SPEF. Wire RC is
# the same at both corners in this kit. The estimate gets a program name
# of its own, which the check reads.
flat_export = rm -f $(FLAT_DEV)/$(3).v $(FLAT_DEV)/$(3).spef; \
  $(1) run RUN_SCRIPT=$(abspath $(FLAT_DEV)/export.tcl) NUM_CORES=$(FLAT_THREADS) \
  LOG_DIR=$(abspath $(FLAT_DEV)) RUN_LOG_NAME_STEM=export_$(3) \
  CORNERS= FLAT_EXPORT_ODB=$(abspath $(2)) FLAT_EXPORT_SDC=$(abspath $(basename $(2)).sdc) \
  FLAT_EXPORT_VERILOG=$(abspath $(FLAT_DEV)/$(3).v) FLAT_EXPORT_SPEF=$(abspath $(FLAT_DEV)/$(3).spef) && \
  $(if $(wildcard $(basename $(2)).spef),$\
    cp $(basename $(2)).spef $(FLAT_DEV)/$(3).spef,$\
    sed -i -e '1,10s/^\*PROGRAM "OpenROAD"$$/*PROGRAM "OpenROAD estimate_parasitics -placement"/' $(FLAT_DEV)/$(3).spef)

.PHONY: flat-dev-inputs flat-timing-dev
$(FLAT_DEV):
	@mkdir -p $@

flat-dev-inputs: | $(FLAT_DEV)
	@test -n "$(FLAT_DEV_TILE_ODB)" || { echo "no placed tile database"; exit 1; }
	@test -n "$(FLAT_DEV_TOP_ODB)" || { echo "no placed top database"; exit 1; }
	$(file >$(FLAT_DEV)/export.tcl,$(FLAT_DEV_EXPORT))
	$(call flat_export,$(TILE_ORFS),$(FLAT_DEV_TILE_ODB),tile)
	$(call flat_export,$(TOP_ORFS),$(FLAT_DEV_TOP_ODB),top)
	@echo "$(FLAT_DEV_TILE_ODB) $(FLAT_DEV_TOP_ODB)" > $(FLAT_DEV)/sources.txt

flat-timing-dev: FLAT_ALLOW_ESTIMATES := 1
flat-timing-dev: FLAT_LOGS := $(FLAT_DEV)
flat-timing-dev: FLAT_TOP_NETLIST := $(FLAT_DEV)/top.v
flat-timing-dev: FLAT_TILE_NETLIST := $(FLAT_DEV)/tile.v
flat-timing-dev: FLAT_TOP_SPEF := $(FLAT_DEV)/top.spef
flat-timing-dev: FLAT_TILE_SPEF := $(FLAT_DEV)/tile.spef
flat-timing-dev: flat-dev-inputs
	$(flat_all_sessions)

# Negative test
# A small two-level netlist passes, and each bad input beside it must make
# the check fail with its own message. The unlinked case reads the top's
# netlist in place of the tile's, so recombiner_tile is never defined.
# In the late clock cases the tile's registers are clocked about 95 ps after
# the top's and outnumber them, and the port budgets count from the mean
# arrival. The late port meets setup only if that is the mean of all
# registers, so it must fail from the top's own.
FLAT_CASE := tests/cases/flat_case
FLAT_BAD  := $(FLAT_DIR)/bad
flat_case = ( $(call flat_session,case,slow,$(FLAT_CASE)$(1).sdc,$(FLAT_BAD)/$(2).log,$\
  $(FLAT_CASE)_top.v,$(3),$(FLAT_CASE)_top.spef,$(FLAT_CASE)_tile$(4).spef,1) > /dev/null )

.PHONY: flat-timing-bad
flat-timing-bad:
	@$(call flat_case,,good,$(FLAT_CASE)_tile.v,) || { echo "flat timing failed the good case"; exit 1; }
	@grep -q '^FLAT TIMING CLEAN ON ESTIMATES' $(FLAT_BAD)/good.log
	@! $(call flat_case,,missing_net,$(FLAT_CASE)_tile.v,_missing_net)
	@grep -q '^FAIL 8 loaded drivers without parasitics' $(FLAT_BAD)/missing_net.log
	@! $(call flat_case,,missing_netlist,$(FLAT_CASE)_tile_absent.v,)
	@grep -q '^FAIL missing file: $(FLAT_CASE)_tile_absent.v' $(FLAT_BAD)/missing_netlist.log
	@! $(call flat_case,,unlinked,$(FLAT_CASE)_top.v,)
	@grep -q '^FAIL link_design recombiner failed' $(FLAT_BAD)/unlinked.log
	@! $(call flat_case,_unmatched,unmatched,$(FLAT_CASE)_tile.v,)
	@grep -q "^FAIL constraints .*port 'up_ready' not found" $(FLAT_BAD)/unmatched.log
	@! $(call flat_case,_negative_slack,negative_slack,$(FLAT_CASE)_tile.v,)
	@grep -q '^FAIL setup slack -' $(FLAT_BAD)/negative_slack.log
	@$(call flat_case,_mean_arrival,mean_arrival,$(FLAT_CASE)_tile_late_clock.v,_late_clock) \
	  || { echo "flat timing failed the case with late tile clocks"; exit 1; }
	@grep -q '^port budgets of clk count from u_\(launch\|collect_[0-7]\)/CLK' $(FLAT_BAD)/mean_arrival.log
	@! $(call flat_case,_mean_arrival_late_port,late_port,$(FLAT_CASE)_tile_late_clock.v,_late_clock)
	@grep -q '^port budgets of clk count from u_\(launch\|collect_[0-7]\)/CLK' $(FLAT_BAD)/late_port.log
	@grep -q '^setup top_to_top 1: slack -[0-9.]* ps, u_collect_3/QN to up_data\[3\]' $(FLAT_BAD)/late_port.log
	@echo "flat timing failed each bad case: missing net, missing netlist, unlinked tile, unmatched port, negative slack," \
	  "late port counted from the top's registers"
