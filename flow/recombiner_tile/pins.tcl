# Pin placement
# Every signal pin is on the south edge of the tile, which faces the spine in
# both the R0 north row and the MX south row. The clock sits at the middle.
# Coefficient and control inputs fill the west half. Sample inputs, results
# and scan outputs fill the east half, so a column's registers in the spine
# meet the same pin order in its north and south tile.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_left [expr {double([$die xMin]) / $units}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly over a stretch of the edge, each on an M5 track
proc spread {pins from to} {
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set i 0
  foreach pin $pins {
    set x [expr {$from + ($i + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
    incr i
  }
}

set west [concat coef_valid [bus coef_index 2] [bus coef_data 96] \
  rst_n tile_parity scan_en [bus scan_in 2]]
set east [concat sample_valid sample_first sample_swap [bus sample_data 40] \
  result_valid [bus result_data 16] [bus scan_out 2]]

set middle [expr {$die_left + $die_width / 2}]
set margin 1.0
set clock_gap 1.0
spread $west [expr {$die_left + $margin}] [expr {$middle - $clock_gap}]
spread clk [expr {$middle - 0.1}] [expr {$middle + 0.1}]
spread $east [expr {$middle + $clock_gap}] [expr {$die_left + $die_width - $margin}]
