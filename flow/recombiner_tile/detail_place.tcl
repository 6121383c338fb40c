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

# Members inside the fence
# The legalizer searches sites for a group member only inside the fence,
# starting from where the member stands. One member that starts outside
# cannot be placed, and the legalizer then packs the whole group against
# the fence corners, which once moved history cells by up to 48 um and
# raised the wire length by 48%. Members are moved inside, a site and a row
# clear of the edges, before it runs.
set box [lindex [[$group getRegion] getBoundaries] 0]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set moved 0
foreach inst [$group getInsts] {
  set bounds [$inst getBBox]
  set x [expr {min(max([$bounds xMin], [$box xMin] + $site_width), [$box xMax] - [$bounds getDX] - $site_width)}]
  set y [expr {min(max([$bounds yMin], [$box yMin] + $row_height), [$box yMax] - [$bounds getDY] - $row_height)}]
  if {$x != [$bounds xMin] || $y != [$bounds yMin]} {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 915 "history region: $moved members moved inside the fence"

source $::env(FLOW_ROOT)/flow/lib/connect_supplies.tcl
