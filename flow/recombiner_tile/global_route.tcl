# Repair margins of the global route stage
# On the first routed tile, extraction read fast-corner hold 7.6 ps below
# this stage's estimate (+2.4 ps against the 10 ps margin), and one
# read-address net of the history reached 326 ps of slew against 320. An ECO
# on the routed tile could not reroute its buffers clean, so this stage, the
# last to repair before detailed routing, keeps wider margins.
set ::env(HOLD_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10

# History fence during this stage's repairs
# The stage legalizes after each repair with no hook of its own. A buffer
# that repair_design put on a history net (u_history/wire3963, tile-route-3)
# joined no group, so legalization pushed it out of the fence, where the
# region report counts it as a history cell outside the region. Each
# legalization of this stage now joins such cells to the fence first, as
# the placement stage does (detail_place.tcl).
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(FLOW_ROOT)/flow/recombiner_tile/detail_place.tcl
    ::flow_detailed_placement {*}$args
  }
}
