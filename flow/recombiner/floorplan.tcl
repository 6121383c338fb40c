# Scan flops, tiles, SRAMs, keep-outs and pins of the top

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Scan flops
# Every flop becomes a scan flop ahead of the floorplan timing repair, but
# for the reset synchronizers' flops, which have an asynchronous clear and
# stay off the chains.
source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl
scan::swap scan_en {*reset_sync/*}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Positions count from the core origin in whole sites and rows
proc on_grid {x y} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set column [expr {round(($x - $left) / $site_width)}]
  set row [expr {round(($y - $bottom) / $row_height)}]
  return [list [expr {$left + $column * $site_width}] [expr {$bottom + $row * $row_height}]]
}

# Stacked macros start on whole rows, so they never overlap
proc whole_rows {height} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  return [expr {ceil($height / $row_height - 1e-6) * $row_height}]
}

# place_macro moves each macro by less than a track from there, so that its
# pins land on their layer's routing tracks
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [on_grid $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Instances of one master, in order of their hierarchical names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Tiles
# Tile k serves output band k mod 4. The even tiles u_tile_0..3 stand north
# as drawn, the odd tiles u_tile_4..7 south and mirrored about the x axis, so
# that every tile's pin edge faces the spine.
set tiles [instances_of recombiner_tile]
if {[llength $tiles] != 8} {
  error "expected 8 recombiner_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set channel [expr {($core_right - $core_left - 4 * $tile_width) / 3}]

foreach tile $tiles {
  if {![regexp {^u_tile_([0-7])$} [$tile getName] -> index]} {
    error "unexpected tile instance [$tile getName]"
  }
  set x [expr {$core_left + ($index % 4) * ($tile_width + $channel)}]
  if {$index < 4} {
    place_fixed $tile $x [expr {$core_top - $tile_height}] R0
  } else {
    place_fixed $tile $x $core_bottom MX
  }
}

set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top [expr {$core_top - $tile_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# SRAMs
# Every SRAM has its pins on the left edge on M4. The 2x2 deskew block
# mirrors its west pair so that both pin edges face a 5 um channel, and
# lanes 0 and 1 take the west pair. The coefficient store stands just east of
# the middle with its pins towards the loader and the AHB slave, and the
# output stack near the east end faces the collect and skid logic.
#
# The 20 um strip at the west end holds the port registers and the 16-entry
# FIFO, about 1,100 flops or 900 um2 at 60% density. The 16 um strip at the
# east end holds the up_ registers and keeps its rows over 14 um after the
# halo. The coefficient store stays 8 um east of the middle, where the clock
# comes up its channel to the root of the tree.
set deskew [instances_of fakeram7_256x32]
set coefficients [instances_of fakeram_256x128]
set outputs [instances_of fakeram_256x64]
if {[llength $deskew] != 4 || [llength $coefficients] != 1 || [llength $outputs] != 2} {
  error "expected 4 deskew, 1 coefficient and 2 output SRAMs"
}

set deskew_width [um [[[lindex $deskew 0] getMaster] getWidth]]
set deskew_height [um [[[lindex $deskew 0] getMaster] getHeight]]
set deskew_west [expr {$core_left + 20.0}]
set deskew_east [expr {$deskew_west + $deskew_width + 5.0}]
set deskew_bottom [lindex [on_grid 0 [expr {$spine_middle - $deskew_height}]] 1]
set deskew_upper [expr {$deskew_bottom + [whole_rows $deskew_height]}]
foreach inst $deskew x [list $deskew_west $deskew_west $deskew_east $deskew_east] \
    y [list $deskew_bottom $deskew_upper $deskew_bottom $deskew_upper] \
    orientation {MY MY R0 R0} {
  place_fixed $inst $x $y $orientation
}

set coefficient_sram [lindex $coefficients 0]
set coefficient_height [um [[$coefficient_sram getMaster] getHeight]]
set middle [expr {($core_left + $core_right) / 2}]
place_fixed $coefficient_sram [expr {$middle + 8.0}] \
  [expr {$spine_middle - $coefficient_height / 2}] R0

set output_width [um [[[lindex $outputs 0] getMaster] getWidth]]
set output_height [um [[[lindex $outputs 0] getMaster] getHeight]]
set output_x [expr {$core_right - 16.0 - $output_width}]
set output_bottom [lindex [on_grid 0 [expr {$spine_middle - $output_height}]] 1]
place_fixed [lindex $outputs 0] $output_x $output_bottom R0
place_fixed [lindex $outputs 1] $output_x [expr {$output_bottom + [whole_rows $output_height]}] R0

# Keep-outs
# Standard cells sit only in the spine. Rows in the tile bands go, and rows
# stop 2 um short of every macro. Pieces under 14 um would get no tap cell,
# so they go too, which empties the deskew pin channel.
set halo 2.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $spine_bottom - 1e-3 || [um [$box yMax]] > $spine_top + 1e-3} {
    odb::dbRow_destroy $row
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0

# The global placer does not see rows, so the channels between tiles and the
# deskew pin channel also get hard placement blockages.
proc block_placement {x0 y0 x1 y1} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
}

foreach row {{0 1 2 3} {4 5 6 7}} {
  set boxes [lsort -integer -index 0 [lmap index $row {
    set box [[$block findInst u_tile_$index] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    block_placement [um [lindex $left 2]] [um [lindex $left 1]] [um [lindex $right 0]] [um [lindex $left 3]]
  }
}
set deskew_west_edge [um [[[lindex $deskew 0] getBBox] xMax]]
set deskew_east_edge [um [[[lindex $deskew 2] getBBox] xMin]]
block_placement $deskew_west_edge [um [[[lindex $deskew 0] getBBox] yMin]] \
  $deskew_east_edge [um [[[lindex $deskew 1] getBBox] yMax]]

# Pins
source $::env(TOP_FLOW)/pins.tcl
