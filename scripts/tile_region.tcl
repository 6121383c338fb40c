# History region report for a placed or routed tile, named by TILE_ODB
# Distances run from the centre of each register to the nearest point of the
# region. Exits with 1 when a limit is missed or nothing can be measured.

set region_limit_pct 30.0
set distance_limit_um 25.0
set history_prefix "u_history/"
set operand_pattern {u_mac/(sample|coefficient)_operand}

proc fail {message} {
  puts "REGION FAIL: $message"
  exit 1
}

if {![info exists ::env(TILE_ODB)] || ![file exists $::env(TILE_ODB)]} {
  fail "no database given in TILE_ODB"
}
read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($units * $units)}]

# History cells and their region
set history {}
set regions {}
foreach inst [$block getInsts] {
  if {[string first $history_prefix [$inst getName]] == 0} {
    lappend history $inst
    set region [$inst getRegion]
    if {$region eq "NULL" && [$inst getGroup] ne "NULL"} {
      set region [[$inst getGroup] getRegion]
    }
    if {$region ne "NULL" && [lsearch -exact $regions $region] < 0} {
      lappend regions $region
    }
  }
}
if {![llength $history]} {
  fail "no instance under $history_prefix"
}
if {[llength $regions] != 1} {
  fail "history cells belong to [llength $regions] regions, not one"
}
set region [lindex $regions 0]
set boxes [lmap box [$region getBoundaries] {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set region_area 0.0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0) / ($units * $units)}]
}
set region_pct [expr {100.0 * $region_area / $core_area}]

# Distance from a point to the nearest region box, in um
proc distance_to_region {x y boxes units} {
  set best 1e30
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set best [expr {min($best, hypot($dx, $dy) / $units)}]
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# History cells outside the fence
set unplaced 0
set outside 0
foreach inst $history {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lassign [centre $inst] x y
  if {[distance_to_region $x $y $boxes $units] > 0.0} {
    incr outside
  }
}

# Multiply operand registers
set operands 0
set farthest 0.0
set farthest_name ""
set beyond 0
foreach inst [$block getInsts] {
  if {![regexp $operand_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  incr operands
  lassign [centre $inst] x y
  set distance [distance_to_region $x $y $boxes $units]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
  if {$distance > $distance_limit_um} {
    incr beyond
  }
}
if {!$operands} {
  fail "no multiply operand register matches $operand_pattern"
}

# Report
lassign [lindex $boxes 0] x0 y0 x1 y1
puts [format "region: %s, %.2f x %.2f um at (%.2f, %.2f)" [$region getName] \
  [expr {($x1 - $x0) / $units}] [expr {($y1 - $y0) / $units}] [expr {$x0 / $units}] [expr {$y0 / $units}]]
puts [format "region_area_um2 %.1f" $region_area]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "region_pct %.1f (limit %.0f)" $region_pct $region_limit_pct]
puts [format "history_cells %d, outside the region %d, unplaced %d" [llength $history] $outside $unplaced]
puts [format "operand_registers %d, beyond %.0f um %d" $operands $distance_limit_um $beyond]
puts [format "operand_distance_max_um %.2f (%s)" $farthest $farthest_name]

set failures {}
if {$region_pct > $region_limit_pct} {
  lappend failures "region is [format %.1f $region_pct]% of the core"
}
if {$outside || $unplaced} {
  lappend failures "[expr {$outside + $unplaced}] history cells are not placed in the region"
}
if {$beyond} {
  lappend failures "$beyond operand registers lie beyond $distance_limit_um um"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "REGION PASS"
