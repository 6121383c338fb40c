# Scan chains
# The chains are stitched on the global placement, nearest flops first, and
# legalized with everything else. The flow has buffered the other ports by
# now, so the scan ports get their buffers here.
source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl
scan::stitch {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}} BUFx2_ASAP7_75t_L

source $::env(FLOW_ROOT)/flow/lib/connect_supplies.tcl
