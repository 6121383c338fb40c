# Die and core of the top, from the tile and SRAM sizes

set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Tile columns
# Four columns of two tiles, one column per output band. The channel between
# columns carries only the south pins' wires, so it is kept at 10 um.
set tile [$db findMaster recombiner_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set channel [snap_up 10.0 $site_width]

# Spine
# The tallest SRAM sets the spine. We keep 6 um above and below it for the
# column registers and the wiring from the spine to the tile pins.
set sram_height 0.0
foreach name {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  set sram_height [expr {max($sram_height, [ord::dbu_to_microns [[$db findMaster $name] getHeight]])}]
}
set spine [snap_up [expr {$sram_height + 2 * 6.0}] $row_height]

# Core and die
# The margin is a whole number of sites and of rows, so the core origin stays
# on both grids. It holds the pins and the ends of the M8 and M9 mesh.
set margin [expr {40 * $site_width}]
set core_width [expr {4 * $tile_width + 3 * $channel}]
set core_height [expr {2 * $tile_height + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts "Top die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "Tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $tile_width $tile_height $channel $spine]
