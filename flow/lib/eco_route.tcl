# Shared steps of the ECOs on a routed level

namespace eval eco {
  variable before [dict create]
  variable pins_before [dict create]
  variable fill {}
}

proc eco::cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc eco::net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

# Cells and connections as routed
# They are kept by name. Object handles of removed fillers are reused for
# new cells, and on the first routed top that hid every new hold buffer from
# the comparison.
proc eco::snapshot {} {
  variable before
  variable pins_before
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set before [$inst getName] [eco::cell_state $inst]
    }
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set pins_before [$net getName] [eco::net_pins $net]
    }
  }
}

proc eco::unchanged {inst} {
  variable before
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [dict get $before $name] eq [eco::cell_state $inst]}]
}

# Fill
# The fillers are taken out for legalization and put back afterwards under
# their own names wherever no new or moved cell covers them, so that the
# released fill stays where it was. The sites of the fillers that a new cell
# covers are filled again beside it, widest filler first. filler_placement
# is not used for that, because it fills every gap again and renames the
# released fill.
proc eco::remove_fill {} {
  variable fill
  set block [ord::get_db_block]
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return [llength $fill]
}

proc eco::restore_fill {masters} {
  variable fill
  set block [ord::get_db_block]
  set db [ord::get_db]
  set covers {}
  foreach inst [$block getInsts] {
    if {![eco::unchanged $inst]} {
      set box [$inst getBBox]
      lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set widths {}
  foreach name $masters {
    set master [$db findMaster $name]
    lappend widths [list [$master getWidth] $master]
  }
  set widths [lsort -integer -decreasing -index 0 $widths]

  set restored 0
  set dropped 0
  set added 0
  foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set blocked {}
    foreach box $covers {
      lassign $box bx1 by1 bx2 by2
      if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
        lappend blocked [list [expr {max($x, $bx1)}] [expr {min($x2, $bx2)}]]
      }
    }
    if {![llength $blocked]} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
      continue
    }
    incr dropped

    # Free sites of the dropped filler, left to right
    set position $x
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span from to
      eco::fill_span $position $from $y $orient $widths added
      set position [expr {max($position, $to)}]
    }
    eco::fill_span $position $x2 $y $orient $widths added
  }
  utl::info FLW 940 "ECO fill: $restored fillers kept, $dropped under changed cells, $added new beside them"
}

proc eco::fill_span {from to y orient widths counter} {
  upvar $counter added
  set block [ord::get_db_block]
  set position $from
  foreach entry $widths {
    lassign $entry width master
    while {$position + $width <= $to} {
      set index $added
      while {[$block findInst "ECO_FILLER_$index"] ne "NULL"} {
        incr index
      }
      set inst [odb::dbInst_create $block $master "ECO_FILLER_$index"]
      $inst setOrient $orient
      $inst setLocation $position $y
      $inst setPlacementStatus PLACED
      set position [expr {$position + $width}]
      incr added
    }
  }
  if {$position < $to} {
    utl::error FLW 955 "ECO fill: [expr {$to - $position}] dbu at ($position, $y) left without a filler"
  }
}

# Legalization of new and resized cells only
# The cells that are still as routed are locked, so that the legalizer makes
# room around them and their wires stay.
proc eco::legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco::unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets to route again
# A net loses its wires when its pins changed or one of its cells is new,
# resized or moved. The resizer has already removed those of the nets that
# it changed while global routing was incremental.
proc eco::unroute_changed {} {
  variable pins_before
  set block [ord::get_db_block]
  set dirty [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" &&
        (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco::net_pins $net])} {
      dict set dirty $net 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [eco::unchanged $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set dirty $net 1
      }
    }
  }
  set changed 0
  foreach net [dict keys $dirty] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  utl::info FLW 930 "ECO: wires of $changed nets removed, [dict size $dirty] nets to route"
  return [dict size $dirty]
}

# Detailed route of the nets without wires
# The tree's root nets carry a double-spacing rule. Routing again around
# them, the router held their existing wires to that rule against the M1 and
# M2 rails and stopped at 240 such markers on the tile (tile-eco-1), where the
# first route had none. The rule is dropped for the ECO's route, so the wires
# are held to the LEF's spacing, as sign-off holds them.
proc eco::route {report} {
  set block [ord::get_db_block]
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  utl::info FLW 935 "ECO: non-default rule dropped from $ndr_nets nets"

  set router_args {}
  append_env_var router_args dbProcessNode -db_process_node 1
  append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that the ECO did not touch. That net loses its wires too, and the router
  # runs again, at most four times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report {*}$router_args -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for the pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 932 "ECO: wires of [$net getName] removed after DRT-1231 on $pin"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers} {
    utl::error FLW 933 "ECO: $markers routing violations remain ([file tail $report])"
  }
}
