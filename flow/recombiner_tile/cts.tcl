# Port budgets after the tree
# The SDC counts port delays from the mean clock arrival at the registers,
# which exists only now. It is read again and timing is repaired against it,
# which is why the CTS step itself skips timing repair.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_ROOT)/flow/recombiner_tile/detail_place.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_ROOT)/flow/lib/connect_supplies.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
