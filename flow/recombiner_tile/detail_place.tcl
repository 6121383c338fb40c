# Repair buffers into the history region
# Buffers that the resizer adds join no group, so the legalizer would push
# them out of the fence. Those named under the history instance, and those
# whose every connection stays inside the history group, join it first.
set block [ord::get_db_block]
set group [$block findGroup history]
set prefix "$::env(TILE_HISTORY_INSTANCE)/"
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCoreAutoPlaceable]} {
    continue
  }
  set inside [expr {[string first $prefix [$inst getName]] == 0}]
  if {!$inside} {
    set inside 1
    set connected 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      incr connected
      if {[llength [$net getBTerms]]} {
        set inside 0
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne $group} {
          set inside 0
        }
      }
      if {!$inside} {
        break
      }
    }
    set inside [expr {$inside && $connected}]
  }
  if {$inside} {
    $group addInst $inst
    incr joined
  }
}
utl::info FLW 913 "history region: $joined repair cells joined the fence"

source $::env(FLOW_ROOT)/flow/lib/connect_supplies.tcl
