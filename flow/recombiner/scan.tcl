# Top scan chains
# Chain k (0 to 7) runs through a share of the top's clk flops and then
# through both chains of tile k. Chain 8 holds the hclk flops. The reset
# synchronizers' flops have an asynchronous clear and stay off the chains.

# Placement for the chain order
# Pins are placed with the floorplan, so the flow skips its placement without
# pins. A quick placement here gives the flop locations that order the chains.
log_cmd global_placement -density [place_density_with_lb_addon] -overflow 0.2 \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl
set block [ord::get_db_block]

# The clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set net NULL
    if {$driver eq "NULL"} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set core_flops {}
set fabric_flops {}
foreach inst [scan::free_flops] {
  switch [clock_port $inst] {
    clk {lappend core_flops $inst}
    hclk {lappend fabric_flops $inst}
    default {utl::error FLW 920 "scan flop [$inst getName] has no clock port"}
  }
}

# Chain ends
# A chain must not leave the top from the first stage of a synchronizer,
# whose output may feed only the second stage. Where the order ends on a flop
# that feeds another flop's D, through inverters or buffers at most, the last
# flop that feeds no flop moves to the end.
proc feeds_flop {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D"} {
        return 1
      }
      if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc safe_end {chain} {
  if {![feeds_flop [lindex $chain end]]} {
    return $chain
  }
  set free [lsearch -all -exact [lmap inst $chain {feeds_flop $inst}] 0]
  if {![llength $free]} {
    utl::error FLW 923 "every flop of a chain feeds another flop"
  }
  set last [lindex $free end]
  return [concat [lreplace $chain $last $last] [lindex $chain $last]]
}

# Chain 8
# Scan ports get a buffer each, as the flow gave the other ports.
set port_buffer BUFx2_ASAP7_75t_L
set fabric_chain [safe_end [lindex [scan::order $fabric_flops 1] 0]]
scan::connect {scan_in[8]} $fabric_chain {scan_out[8]} $port_buffer
utl::info FLW 921 "scan chain 8: [llength $fabric_chain] hclk flip-flops"

# The net on a tile output, made if synthesis left the pin open
proc tile_output {tile pin} {
  set iterm [$tile findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$tile getName]_[string map {[ _ ] {}} $pin]"]
    $iterm connect $net
  }
  return $net
}

# Chains 0 to 7
# The clk flops are cut into eight slabs, west to east. Column c of tiles
# takes slabs 2c and 2c+1, for its north tile c and its south tile c+4.
set slabs [scan::order $core_flops 8]
for {set column 0} {$column < 4} {incr column} {
  foreach tile_index [list $column [expr {$column + 4}]] slab [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set tile [$block findInst u_tile_$tile_index]
    set flops [safe_end [lindex $slabs $slab]]
    set out_port "scan_out\[$tile_index\]"
    scan::connect "scan_in\[$tile_index\]" $flops $out_port $port_buffer

    # Splice the tile's two chains in ahead of the port buffer
    set port_input [[$block findInst "[scan::clean_name $out_port]_buffer"] findITerm A]
    set top_end [$port_input getNet]
    $port_input disconnect
    set tile_out_0 [tile_output $tile {scan_out[0]}]
    set tile_out_1 [tile_output $tile {scan_out[1]}]
    foreach {pin net} [list {scan_in[0]} $top_end {scan_in[1]} $tile_out_0] {
      set iterm [$tile findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL"} {
        scan::remove_idle $old
      }
      $iterm connect $net
    }
    $port_input connect $tile_out_1
    utl::info FLW 922 "scan chain $tile_index: [llength $flops] clk flip-flops, then u_tile_$tile_index"
  }
}
