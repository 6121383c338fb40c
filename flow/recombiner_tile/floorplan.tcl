# History region
# The history banks and their read multiplexers get an exclusive fence.
set block [ord::get_db_block]
set prefix "$::env(TILE_HISTORY_INSTANCE)/"
set members {}
set history_area 0.0
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    lappend members $inst
    set master [$inst getMaster]
    set history_area [expr {$history_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {![llength $members]} {
  utl::error FLW 910 "no instance under $prefix, so the history region would be empty"
}

# Region shape
# Every multiply operand register must lie within 25 um of the region. A
# compact fence leaves the MAC units at the top of a 110 um tile too far away,
# so the region is a column down the middle, short of the top and bottom
# edges by as much as keeps every core corner within reach. A reach of 24 um
# leaves 1 um for the register's own half width. With 21 um beside the
# column, the ends may stop 11.6 um short. The column stops 10 rows lower at
# the bottom, towards the pin edge where the samples come in.
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set reach [expr {24.0 * $units}]
set side [expr {21.0 * $units}]
set end [expr {sqrt($reach * $reach - $side * $side)}]

set x0 [expr {[$core xMin] + int(ceil($side / $site_width)) * $site_width}]
set x1 [expr {[$core xMax] - int(ceil($side / $site_width)) * $site_width}]
set y1 [expr {[$core yMax] - int(floor($end / $row_height)) * $row_height}]
set y0 [expr {[$core yMin] + (int(floor($end / $row_height)) - 10) * $row_height}]

# Region limits
# At most 30% of the core, and at most 75% full, above which the read
# multiplexers would not route.
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set region_area [expr {double($width) * $height}]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$region_area > 0.30 * $core_area} {
  utl::error FLW 911 [format "history region would take %.1f%% of the core" [expr {100.0 * $region_area / $core_area}]]
}
if {$history_area > 0.75 * $region_area} {
  utl::error FLW 914 [format "history cells would fill %.0f%% of the region" [expr {100.0 * $history_area / $region_area}]]
}

set region [odb::dbRegion_create $block history]
odb::dbBox_create $region $x0 $y0 $x1 $y1
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region history]
foreach inst $members {
  $group addInst $inst
}

utl::info FLW 912 [format "history region %.2f x %.2f um at (%.2f, %.2f), %.1f%% of the core, %d cells at %.0f%%" \
  [expr {double($width) / $units}] [expr {double($height) / $units}] \
  [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
  [expr {100.0 * $region_area / $core_area}] [llength $members] \
  [expr {100.0 * $history_area / $region_area}]]
