# Tree buffers of the free-running clocks
# A leaf is a tree buffer that drives flip-flops. Leaves behind a clock gate
# are left alone, since their flip-flops must stay behind that gate.
proc ungated_port {inst} {
  while {1} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
  }
}

proc distance {location x y} {
  return [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set port [ungated_port $inst]
  if {$port eq ""} continue
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lappend leaves [list [$inst getLocation] $net $port $inst]
      break
    }
  }
}

# Far registers
# The tree builder can leave a register well away from the rest of its leaf.
# On top-route-4 one stood 20 um off, with an SRAM 45 um off on the same
# net, and its clock pin reached 72.8 ps of slew at TT against the 60
# allowed. A register more than 12 um from its leaf buffer moves to the
# nearest leaf of the same clock, if that one is nearer.
set far_limit [ord::microns_to_dbu 12.0]
set moved 0
foreach leaf $leaves {
  lassign $leaf location net port
  set far {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![string match SDFH* [[[$load getInst] getMaster] getName]]} continue
    lassign [$load getAvgXY] found x y
    if {[distance $location $x $y] > $far_limit} {
      lappend far [list $load $x $y]
    }
  }
  foreach item $far {
    lassign $item load x y
    set best $net
    set best_distance [distance $location $x $y]
    foreach other $leaves {
      lassign $other other_location other_net other_port
      if {$other_port ne $port} continue
      set other_distance [distance $other_location $x $y]
      if {$other_distance < $best_distance} {
        set best $other_net
        set best_distance $other_distance
      }
    }
    if {$best ne $net} {
      $load disconnect
      $load connect $best
      incr moved
    }
  }
}
utl::info FLW 952 "clock tree: $moved registers moved to a nearer leaf"

# SRAM clock leaves
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from one
# level above the nearest register leaf of clk, and the leaf balance below
# delays it like a register leaf. On the first routed top two SRAMs on one
# register leaf took its far register to 66 ps of slew at TT, and one SRAM
# 45 um from its leaf did the same on top-route-4. Fed beside the leaf's own
# input, the SRAM leaves came 26 ps after the latest register leaf, beyond
# the balance's reach; with the buffer beside the register leaf instead, its
# long wire took the SRAM pin to 67 ps.
# A BUFx4f drives the single pin. The BUFx12 first used there put the worst
# static drop of the top on the deskew SRAM's leaf at the spine's edge
# (VSS 13.4 mV, 2.13% of 0.63 V, release-1).
set sram_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::sram_leaves {}
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf location net port inst
    if {$port ne "clk"} continue
    set leaf_distance [distance $location $x $y]
    if {$leaf_distance < $best_distance} {
      set best $inst
      set best_distance $leaf_distance
    }
  }
  set sram [$iterm getInst]
  set name "[string map {/ _} [$sram getName]]_clock"
  set feed [[$best findITerm A] getNet]
  foreach iterm_above [$feed getITerms] {
    set above [$iterm_above getInst]
    if {[$iterm_above isOutputSignal] && [string match BUF* [[$above getMaster] getName]]} {
      set feed [[$above findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $sram_leaf_master $name]
  [$buffer findITerm A] connect $feed
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation [expr {$x - [$sram_leaf_master getWidth]}] [expr {$y - [$sram_leaf_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::sram_leaves [list $buffer $iterm]
  puts [format "Clock tree: %s/clk on a leaf of its own, fed above %s, %.1f um away" \
    [$sram getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Leaves, then tile pins
# Both are measured with sign-off's own arrival procedures, which the SDC
# reads too. They come before the SDC, because it picks the register nearest
# the mean arrival while it is read.
source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW)/leaf_balance.tcl
source $::env(TOP_FLOW)/clock_balance.tcl

# Port budgets after the tree
# The SDC counts port delays from the mean clock arrival at the registers,
# which exists only now. It is read again and timing is repaired against it,
# which is why the CTS step itself skips timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(FLOW_ROOT)/flow/lib/connect_supplies.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
