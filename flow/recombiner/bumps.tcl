# Supply bumps over the die and their feed points on the M9 straps

# Bumps
# 16 um pads on a 40 um checkerboard, centred on the die, with VDD where the
# row and column numbers add up to an even number. Each bump feeds the M9
# straps of its net that it covers, at points 2 um apart along the 16 um
# that the pad lies on each strap.
set bump_pitch 40.0
set pad 16.0

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(floor(($die_width - $pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# M9 straps of each net
set layer [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend straps($net_name) [list [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# Feed points
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    foreach strap $straps($net_name) {
      lassign $strap left right bottom top
      set middle [expr {($left + $right) / 2}]
      if {abs($middle - $x) > $pad / 2} continue
      foreach offset {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $bottom || $point_y > $top} continue
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $middle $point_y]
      }
    }
  }
}

set file_name $::env(RESULTS_DIR)/power_sources.toml
set channel [open $file_name w]
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
close $channel
puts [format "Bumps: %d x %d at %.1f um, %d VDD and %d VSS feed points in %s" \
  $columns $rows $bump_pitch [llength $points(VDD)] [llength $points(VSS)] $file_name]
