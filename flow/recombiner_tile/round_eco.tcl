# Functional ECO on the released tile: round half to even
# The round stage gets the sticky register, its fan-in cone as synthesis
# built it (ECO_CONE_TCL, from scripts/eco_cone.py), and one AO21 that turns
# the half bit into the rounding increment. Every released cell stays where
# it is, and only the nets that the change touches are routed again.
# Environment: ECO_CONE_TCL, and the flow's variables.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_ROOT)/flow/lib/eco_route.tcl
source $::env(ECO_CONE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "round ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 942 "round ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc reference_net {reference} {
  lassign $reference kind name pin
  if {$kind eq "new"} {
    return [new_net $name]
  }
  return [pin_net [find_inst $name] $pin]
}

eco::snapshot
set fillers [eco::remove_fill]
utl::info FLW 943 "round ECO: $fillers fillers taken out"
global_route -start_incremental

# Half and least significant bit of the total
set half [find_inst {u_adder_tree/total\[0\]$_DFF_P_}]
set lsb [find_inst {u_adder_tree/total\[1\]$_DFF_P_}]
set half_net [pin_net $half QN]
set lsb_net [pin_net $lsb QN]

# Functional loads of the half bit and the scan input it feeds
set functional {}
set scan_loads {}
foreach iterm [$half_net getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$inst eq $half} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
    lappend scan_loads $iterm
  } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
    utl::error FLW 944 "round ECO: the half bit is buffered ([$inst getName]); the patch expects its loads unbuffered"
  } else {
    lappend functional $iterm
  }
}
if {[llength $scan_loads] != 1} {
  utl::error FLW 945 "round ECO: the half bit feeds [llength $scan_loads] scan inputs, where one was expected"
}
utl::info FLW 946 "round ECO: [llength $functional] adder inputs take the increment in place of the half bit"

# Sticky register
# The flop is the scan twin of the one that synthesis chose. It joins the
# clock leaf and the scan enable of the half bit's register and follows it
# on its scan chain.
set placed_new {}
foreach entry $eco_registers {
  lassign $entry name master connections
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    utl::error FLW 947 "round ECO: no scan twin for $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"] $name]
  foreach {pin reference} $connections {
    [$flop findITerm $pin] connect [reference_net $reference]
  }
  [$flop findITerm CLK] connect [pin_net $half CLK]
  # The scan enable tree is kept from the resizer, so its net is opened for
  # the one connection and closed again.
  set enable_net [pin_net $half SE]
  set kept [$enable_net isDoNotTouch]
  $enable_net setDoNotTouch 0
  [$flop findITerm SE] connect $enable_net
  $enable_net setDoNotTouch $kept
  set successor [lindex $scan_loads 0]
  [$flop findITerm SI] connect $half_net
  $successor disconnect
  $successor connect [pin_net $flop QN]
  lappend placed_new $flop
  set sticky $flop
}

# Cone of the sticky bit
foreach entry $eco_gates {
  lassign $entry name master connections
  set gate [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections {
    [$gate findITerm $pin] connect [reference_net $reference]
  }
  lappend placed_new $gate
}

# Rounding increment, inverted as the half bit's QN is
# increment = half & (lsb | sticky), so its complement is
# ~half | (~lsb & ~sticky), an AO21 of the three QN outputs.
set increment [odb::dbInst_create $block [$db findMaster AO21x1_ASAP7_75t_R] eco_round_increment]
set increment_net [new_net eco_round_increment_n]
[$increment findITerm A1] connect $lsb_net
[$increment findITerm A2] connect [pin_net $sticky QN]
[$increment findITerm B] connect $half_net
[$increment findITerm Y] connect $increment_net
foreach iterm $functional {
  $iterm disconnect
  $iterm connect $increment_net
}
lappend placed_new $increment

# Places
# Each new cell starts at the mean of the released pins on its nets, or of
# its new neighbours, so that the legalizer puts it in free sites beside the
# round stage.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set anchor [$half getLocation]
foreach inst $placed_new {
  $inst setLocation {*}$anchor
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $placed_new {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      lassign [$other getLocation] x y
      set weight [expr {[lsearch -exact $placed_new $other] < 0 ? 4 : 1}]
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr count $weight
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $placed_new {
  $inst setPlacementStatus PLACED
}
eco::legalize
set moved 0.0
foreach inst $placed_new {
  lassign [$inst getLocation] x y
  lassign $anchor ax ay
  set moved [expr {max($moved, abs($x - $ax) + abs($y - $ay))}]
}
utl::info FLW 948 "round ECO: [llength $placed_new] cells placed, farthest [format %.1f [ord::dbu_to_microns $moved]] um from the half bit's register"

# Routing of the touched nets
eco::restore_fill $::env(FILL_CELLS)
eco::unroute_changed
global_route -end_incremental
eco::route $::env(REPORTS_DIR)/5_round_eco_drc.rpt
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
