# ECO placement hook: new repair cells into the history fence
# The placement stages' own hook (detail_place.tcl) also moves legal members
# away from the fence edges, which on a routed tile moved clock buffers and
# left their rerouted nets 240 spacing markers short of the rails. Here only
# the cells that the ECO added join the fence and are moved inside it.
set block [ord::get_db_block]
set group [$block findGroup history]
set prefix "$::env(TILE_HISTORY_INSTANCE)/"
set box [lindex [[$group getRegion] getBoundaries] 0]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $::eco::before [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set inside [expr {[string first $prefix [$inst getName]] == 0}]
  if {!$inside} {
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne $group} {
          set inside 0
        }
      }
    }
  }
  if {!$inside} {
    continue
  }
  $group addInst $inst
  set bounds [$inst getBBox]
  set x [expr {min(max([$bounds xMin], [$box xMin] + $site_width), [$box xMax] - [$bounds getDX] - $site_width)}]
  set y [expr {min(max([$bounds yMin], [$box yMin] + $row_height), [$box yMax] - [$bounds getDY] - $row_height)}]
  $inst setLocation $x $y
  incr joined
}
utl::info FLW 916 "history region: $joined ECO cells joined the fence"
