# Hand-off views of both levels, from their final databases

VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# Sessions write their logs and scratch under VIEWS_DIR only. A build folder
# is read and never written, so views can be made beside a flow run, and
# the final database is no prerequisite, so that no stage is started here.
views_session = run LOG_DIR=$(abspath $(VIEWS_LOGS)) REPORTS_DIR=$(abspath $(VIEWS_LOGS)) \
  OBJECTS_DIR=$(abspath $(VIEWS_LOGS)/objects) RESULTS_DIR=$(abspath $(VIEWS_DIR)/$(1))

# Liberty of one corner, in a session with that corner alone (views.tcl)
# $(call views_liberty,DESIGN,ORFS COMMAND,RESULTS,CORNER,SETTINGS)
views_liberty = $(2) $(call views_session,$(1)) RUN_SCRIPT=$(FLOW_LIB)/views.tcl \
  RUN_LOG_NAME_STEM=$(1)_$(4) VIEW_CORNER=$(4) VIEW_ODB=$(abspath $(3)/6_final.odb) \
  VIEW_SPEF=$(abspath $(3)/6_final.spef) VIEW_SDC=$(abspath constraints/$(1).func.sdc) \
  VIEW_LIB=$(abspath $(VIEWS_DIR)/$(1)/$(1)_$(4).lib) $(5)

# SDC of one mode: written after the project's SDC is read on the final
# database, then read back in a fresh session that must give the same slack.
# At the top, functional mode is written as sign-off reads it, with scan_en
# held low, where the flow's own variant leaves it free.
# $(call views_sdc,DESIGN,ORFS COMMAND,RESULTS,MODE)
views_sdc_session = $(2) $(call views_session,$(1)) RUN_SCRIPT=$(FLOW_LIB)/handoff_sdc.tcl SCAN_ENABLE_FREE=0 \
  HANDOFF_ODB=$(abspath $(3)/6_final.odb) HANDOFF_SPEF=$(abspath $(3)/6_final.spef) \
  HANDOFF_FIGURES=$(abspath $(VIEWS_LOGS)/$(1).$(4).figures)
views_sdc = $(call views_sdc_session,$(1),$(2),$(3),$(4)) RUN_LOG_NAME_STEM=$(1)_$(4)_sdc \
    HANDOFF_SDC=$(abspath constraints/$(1).$(4).sdc) HANDOFF_WRITE=$(abspath $(VIEWS_DIR)/$(1)/$(1).$(4).sdc) && \
  $(call views_sdc_session,$(1),$(2),$(3),$(4)) RUN_LOG_NAME_STEM=$(1)_$(4)_sdc_check \
    HANDOFF_SDC=$(abspath $(VIEWS_DIR)/$(1)/$(1).$(4).sdc)

# Every view of one level
# ASAP7 has one set of extraction rules, so the SPEF of each corner is the
# final extraction that the flow made from the final database.
# $(call views_level,DESIGN,ORFS COMMAND,RESULTS,TYPICAL LIBRARIES)
define views_level
@for file in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do \
  test -f $(3)/$$file || { echo "no $(3)/$$file"; exit 1; }; \
done
rm -rf $(VIEWS_DIR)/$(1)
mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_LOGS)
cp $(3)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
cp $(3)/6_final.v $(VIEWS_DIR)/$(1)/$(1).v
for corner in $(VIEWS_CORNERS); do cp $(3)/6_final.spef $(VIEWS_DIR)/$(1)/$(1)_$$corner.spef || exit 1; done
$(call views_liberty,$(1),$(2),$(3),slow,VIEW_LEF=$(abspath $(VIEWS_DIR)/$(1)/$(1).lef))
$(call views_liberty,$(1),$(2),$(3),fast)
$(call views_liberty,$(1),$(2),$(3),typical,TYPICAL_LIB_FILES='$(4)')
$(foreach mode,$(VIEWS_MODES),$(call views_sdc,$(1),$(2),$(3),$(mode))
)
endef

.PHONY: views views-tile views-top views-check-bad
views: views-tile views-top

views-tile:
	$(call views_level,recombiner_tile,$(TILE_ORFS),$(TILE_RESULTS),$$(TC_NLDM_LIB_FILES))

# The top's Liberty is timed with the tile views that the top was built with.
views-top:
	@for file in $(TOP_TILE_LIB_TYPICAL) $(TOP_TILE_VIEWS); do \
	  test -f $$file || { echo "no tile view $$file"; exit 1; }; \
	done
	$(call views_level,recombiner,$(TOP_ORFS),$(TOP_RESULTS),$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(abspath $(TOP_TILE_LIB_TYPICAL)))

# Passes only when the SDC check fails on the tile's functional SDC with its
# reference pins taken out, and on one that sources the sign-off helper
VIEWS_BAD := $(VIEWS_LOGS)/bad
VIEWS_BAD_SOURCE := $(VIEWS_DIR)/recombiner_tile/recombiner_tile.func.sdc
views_bad_check = $(call views_sdc_session,recombiner_tile,$(TILE_ORFS),$(TILE_RESULTS),func) \
  RUN_LOG_NAME_STEM=bad/$(1) HANDOFF_SDC=$(abspath $(VIEWS_BAD)/$(1).sdc) > /dev/null 2>&1

views-check-bad:
	@test -f $(VIEWS_BAD_SOURCE) || { echo "no $(VIEWS_BAD_SOURCE): run make views-tile first"; exit 1; }
	@mkdir -p $(VIEWS_BAD)
	@sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_BAD_SOURCE) > $(VIEWS_BAD)/no_reference.sdc
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_BAD_SOURCE); } > $(VIEWS_BAD)/helper.sdc
	@for case in no_reference helper; do \
	  if $(call views_bad_check,$$case); then echo "SDC check passed the $$case case"; exit 1; fi; \
	done
	@grep -q "SDC CHECK FAIL: [0-9]* of [0-9]* figures differ" $(VIEWS_BAD)/no_reference.log
	@grep -q "SDC CHECK FAIL: .* sources another file: source /opt/signoff/sdc.tcl" $(VIEWS_BAD)/helper.log
	@echo "SDC check failed each bad case: reference pins taken out, helper sourced"
