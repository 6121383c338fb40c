# Top pins: memory port west, upconverter east, the rest south between tiles

set block [ord::get_db_block]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# West and east edges
# The spine is the only place that the stream ports can enter, and its
# registers sit right behind them. Pins stay 4 um clear of the tile corners.
set south_row {}
set spine_low 0.0
set spine_high 1e9
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_([0-7])$} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  if {$index < 4} {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
    lappend south_row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set south_row [lsort -real -index 0 $south_row]

set_io_pin_constraint -region [span left [expr {$spine_low + 4}] [expr {$spine_high - 4}]] \
  -pin_names [ports {mem_valid mem_data* mem_credit}]
set_io_pin_constraint -region [span right [expr {$spine_low + 4}] [expr {$spine_high - 4}]] \
  -pin_names [ports {up_valid up_data* up_ready}]

# South edge
# The three channels between the south tiles, west to east, take the scan
# ports, then the clocks, resets and AHB-Lite control, then the AHB-Lite data.
# clk enters at the middle of the die and runs straight up its channel.
set channels {}
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
  lappend channels [list [expr {[lindex $left 1] + 0.5}] [expr {[lindex $right 0] - 0.5}]]
}
lassign $channels scan_channel control_channel data_channel

set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set_io_pin_constraint -region [span bottom [expr {$middle - 0.2}] [expr {$middle + 0.2}]] \
  -pin_names clk
set_io_pin_constraint -region [span bottom {*}$scan_channel] \
  -pin_names [ports {scan_en scan_in* scan_out*}]
set_io_pin_constraint -region [span bottom {*}$control_channel] \
  -pin_names [ports {rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hready hreadyout hresp}]
set_io_pin_constraint -region [span bottom {*}$data_channel] \
  -pin_names [ports {hwdata* hrdata*}]

# Pins on the side edges use M4, those on the south edge M5
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
