# Gated branches
source $::env(FLOW_ROOT)/flow/recombiner_tile/clock_balance.tcl
source $::env(FLOW_ROOT)/flow/recombiner_tile/detail_place.tcl
detailed_placement

# Port budgets after the tree
# The SDC counts port delays from the mean clock arrival at the registers,
# which exists only now. It is read again once the parasitics are estimated,
# because the register nearest the mean is picked while it is read. Timing is
# then repaired against it, which is why the CTS step itself skips repair.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
repair_timing_helper

source $::env(FLOW_ROOT)/flow/recombiner_tile/detail_place.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_ROOT)/flow/lib/connect_supplies.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
