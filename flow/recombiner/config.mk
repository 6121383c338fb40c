# recombiner top settings for ORFS

export DESIGN_NAME     = recombiner
export DESIGN_NICKNAME = recombiner
export PLATFORM        = asap7

TOP_FLOW := $(FLOW_ROOT)/flow/recombiner
export TOP_FLOW

# Sources
# The tile is a hardened block, read from its abstract, so its RTL stays out.
export VERILOG_FILES        = $(filter-out $(FLOW_ROOT)/rtl/recombiner_tile%, \
                                $(sort $(wildcard $(FLOW_ROOT)/rtl/recombiner*.v)))
export VERILOG_INCLUDE_DIRS = $(FLOW_ROOT)/rtl
export SDC_FILE             = $(FLOW_ROOT)/constraints/recombiner.func.sdc
export TOP_SDC_FILE         = $(SDC_FILE)

# scan_en stays free in the flow's timing, so that hold repair sees the shift
# paths too (recombiner.func.sdc)
export SCAN_ENABLE_FREE = 1

# Libraries and corners
# LVT comes first, so flip-flops, clock buffers, ties and fill are LVT.
# Synthesis maps at the slow corner, and every later stage repairs at both.
# The tile views come from the tile flow, passed in as TILE_LEF and TILE_LIB_*.
SRAMS = fakeram7_256x32 fakeram_256x64 fakeram_256x128
SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_LIB_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/lib/parasitics.tcl

# Synthesis
# The stock adder map and ABC pass build slow ripple adders on this kit.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The die follows from the tile and SRAM sizes (die.tcl). Scan flops, macros
# and pins are placed in the floorplan step (floorplan.tcl), so the macro
# placer and the pin placer of the later steps find nothing left to do.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export FOOTPRINT_TCL     = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(TOP_FLOW)/bumps.tcl

# Placement
# Chains are stitched after a first placement, in place of the one without
# pins that the flow skips (scan.tcl).
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place.tcl

# Clock tree
# Port budgets count from the built tree, so the SDC is read again after
# CTS and timing is repaired there. The SRAM clock pins stay off the macro
# tree and join the register tree after it (clock_prepare.tcl, clock_finish.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock_finish.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Routing
# Signals and clocks up to M7. M8 and M9 carry only the mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route.tcl

# Fill goes in after detailed routing, so only the plain fillers are used,
# as in the tile.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# GDS
# The tile's layout is merged in. The SRAMs have none, as the platform's
# GDS_ALLOW_EMPTY allows.
export ADDITIONAL_GDS = $(TILE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/mesh_rc.tcl
export SKIP_REPORT_METRICS  = 1
