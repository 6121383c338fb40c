# Scan flops in place of plain ones
# The swap comes ahead of the floorplan timing repair, so that repair already
# sees the scan flops' setup and clock-to-output.
source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl
scan::swap scan_en
