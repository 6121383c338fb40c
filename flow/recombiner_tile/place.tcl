# Scan chains
# The chains are stitched on the global placement, nearest flops first, and
# legalized with everything else. The flow has buffered the other ports by
# now, so the scan ports get their buffers here.
source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl
scan::stitch {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}} BUFx2_ASAP7_75t_L

source $::env(FLOW_ROOT)/flow/lib/connect_supplies.tcl

# Scan enable tree
# The tile times scan_en at the full clock rate with half the period outside,
# and the resizer's own buffering of its 3,300 loads took 300 ps. A placed
# tree of three levels below the port buffer is built here instead and kept from the resizer.
source $::env(FLOW_ROOT)/flow/lib/enable_tree.tcl
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$enable_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
enable_tree::build $enable_net scan_en_tree \
  {{BUFx4f_ASAP7_75t_L 20} {BUFx6f_ASAP7_75t_L 8} {BUFx12f_ASAP7_75t_L 6}} 4
