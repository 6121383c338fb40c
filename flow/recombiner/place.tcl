# Tile inputs shared by a column
# A column register drives the same input of the column's north and south
# tiles, about 100 um apart across the spine, and one such net reached
# 322.6 ps of slew at SS against the 320 allowed (top-route-3). Every net
# that reaches two or more tiles gets a buffer beside each tile's pin. The
# clock and tied inputs are left out.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set tile_pins {}
  set tied 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [string match TIE* $master_name]} {
      set tied 1
    }
    if {[$iterm isInputSignal] && $master_name eq "recombiner_tile" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend tile_pins $iterm
    }
  }
  if {$tied || [llength $tile_pins] < 2} continue
  foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name tile_input -net_name tile_input_net
  }
  incr split
}
utl::info FLW 963 "tile inputs: $split nets buffered at each tile pin"

# Scan input delay
# A scan input's first flip-flop is reached from a port, so its hold check
# gets no common-path credit. The resizer left one short at sign-off in two
# builds (top-route-4: -8.5 ps at SS), and after its own repair it timed the
# port net on global-route estimates at twice the extracted load. Each scan
# input now reaches its first flip-flop through four buffers placed beside
# it, about 55 ps at FF and 100 ps at SS, which the resizer leaves alone.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc single_load {net} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }]
  if {[llength $loads] != 1} {
    utl::error FLW 960 "scan input net [$net getName] has [llength $loads] loads"
  }
  return [lindex $loads 0]
}

for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set load [single_load $net]
  while {[[$load getMTerm] getName] ne "SI"} {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      utl::error FLW 961 "scan_in\[$chain\] reaches [[$load getInst] getName] before a scan flip-flop"
    }
    set net [[[$load getInst] findITerm Y] getNet]
    set load [single_load $net]
  }
  set first [$load getInst]
  lassign [$first getLocation] x y
  $load disconnect
  set stages {}
  for {set stage 0} {$stage < 4} {incr stage} {
    set name "scan_in${chain}_delay_$stage"
    set inst [odb::dbInst_create $block $delay_master $name]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend stages $inst
  }
  $load connect $net

  # global_connect passes over cells that are kept, so their supply pins are
  # joined first
  global_connect
  foreach inst $stages {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  utl::info FLW 962 "scan_in\[$chain\]: four delay buffers ahead of [$first getName]"
}

source $::env(FLOW_ROOT)/flow/lib/connect_supplies.tcl
