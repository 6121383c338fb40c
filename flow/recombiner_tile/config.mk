# recombiner_tile settings for ORFS

export DESIGN_NAME     = recombiner_tile
export DESIGN_NICKNAME = recombiner_tile
export PLATFORM        = asap7

TILE_FLOW := $(FLOW_ROOT)/flow/recombiner_tile

# Sources
export VERILOG_FILES        = $(sort $(wildcard $(FLOW_ROOT)/rtl/recombiner_tile*.v)) \
                              $(FLOW_ROOT)/rtl/recombiner_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(FLOW_ROOT)/rtl
export SDC_FILE             = $(FLOW_ROOT)/constraints/recombiner_tile.func.sdc
export TILE_SDC_FILE        = $(SDC_FILE)

# Libraries and corners
# LVT comes first, so flip-flops, clock buffers, ties and fill are LVT.
# Synthesis maps at the slow corner, and every later stage repairs at both.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/lib/parasitics.tcl

# Synthesis
# The stock adder map and ABC pass build slow ripple adders on this kit.
# Hierarchy is kept so that the history module can be found and fenced.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The scan netlist holds 3,589 um2 of cells (3,359 from synthesis and 230
# from the SDFH swap of 3,157 flops), so 56% asks for a 6,409 um2 core. The
# width stays at the 60 um of the top floorplan: 1,093 sites (59.022 um) by
# 403 rows (108.81 um). The die adds 0.54 um at the sides and top and 1.08 um
# at the pin edge. Both die sides are whole sites and rows, so the rows of the
# mirrored south tiles stay on the top's row grid.
export DIE_AREA  = 0 0 60.102 110.430
export CORE_AREA = 0.540 1.080 59.562 109.890
export FOOTPRINT_TCL     = $(TILE_FLOW)/pins.tcl
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW)/scan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL           = $(TILE_FLOW)/pdn.tcl
export TILE_HISTORY_INSTANCE = u_history

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/place.tcl
export PRE_DETAIL_PLACE_TCL   = $(TILE_FLOW)/detail_place.tcl

# Repair margins
# Hold is repaired to 10 ps because flat timing at the top reads a few ps
# worse inside a block than the block alone.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS = 1

# Clock tree and later stages
# Their settings live in files of their own, so that changing them leaves
# the earlier stages' stamps alone.
include $(TILE_FLOW)/cts.mk $(TILE_FLOW)/route.mk
