# Scan flip-flop swap and chain stitching on an OpenROAD database

namespace eval scan {
  variable flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$}
  variable scan_pattern {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$}
}

proc scan::block {} {
  return [ord::get_db_block]
}

proc scan::net_of_port {name} {
  set block [scan::block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "scan port $name is not in the design"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan::output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan::block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Flop swap
# SDFH has the pins of DFFHQN plus SE and SI, so odb can't swap the master in
# place. Each flop is rebuilt under its own name with the same connections.
# Instances that match a pattern in exclude (synchronizers, for example) stay
# as they are.
proc scan::swap {enable_port {exclude {}}} {
  variable flop_pattern
  set block [scan::block]
  set db [ord::get_db]
  set enable_net [scan::net_of_port $enable_port]
  set swapped 0
  set others {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || [scan::matches $name $exclude]} {
      continue
    }
    if {![regexp $flop_pattern $master_name -> drive vt]} {
      if {[$master isSequential] && ![string match SDFH* $master_name]
          && ![string match ICG* $master_name]} {
        lappend others "[$inst getName] ($master_name)"
      }
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }

  utl::info FLW 902 "scan swap: $swapped flip-flops now SDFH, enable on $enable_port"
  if {[llength $others]} {
    utl::error FLW 903 "flip-flops without a scan twin: [join $others {, }]"
  }
  return $swapped
}

# Scan flops not yet on a chain
proc scan::free_flops {} {
  variable scan_pattern
  set flops {}
  foreach inst [[scan::block] getInsts] {
    if {[regexp $scan_pattern [[$inst getMaster] getName]]
        && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal strips, upwards or downwards
proc scan::serpentine {flops strip upwards} {
  set keyed {}
  foreach inst $flops {
    lassign [scan::center $inst] x y
    lappend keyed [list [expr {int($y / $strip)}] $x $inst]
  }
  set order {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$upwards} {
    set rows [lreverse $rows]
  }
  set eastwards 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$eastwards ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

# Chain order
# The flops are cut into equal vertical slabs, one per chain, west to east.
# A chain climbs the west half of its slab and comes down the east half, so
# both of its ends lie on the south edge, where the scan ports are.
proc scan::order {flops count} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [scan::center $inst] 0] $inst}]]
  set total [llength $by_x]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set slab [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    set half [expr {[llength $slab] / 2}]
    set west [lrange $slab 0 [expr {$half - 1}]]
    set east [lrange $slab $half end]
    set strip [scan::strip_height $slab]
    lappend chains [concat [scan::serpentine $west $strip 1] [scan::serpentine $east $strip 0]]
  }
  return $chains
}

# Strips two flop pitches tall, from the spread of the flops
proc scan::strip_height {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [scan::center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set pitch [expr {sqrt(double($width) * $height / [llength $flops])}]
  return [expr {max(1, int(2.0 * $pitch))}]
}

# Chain wiring
# SDFH has only QN, so every stage inverts. The shift test allows for it.
# With a buffer master, each scan port gets its own port buffer, because the
# flow buffers ports before the chains exist.
proc scan::connect {in_port flops out_port {buffer ""}} {
  set block [scan::block]
  set source [scan::net_of_port $in_port]
  if {$buffer ne ""} {
    set source [scan::port_buffer $in_port $source $buffer]
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [scan::output_net $inst]
  }

  # The RTL ties the scan output low. That driver goes once it has no load.
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan::remove_idle $old
  }
  if {$buffer ne ""} {
    set port_net [odb::dbNet_create $block [scan::clean_name $out_port]_port]
    $bterm connect $port_net
    scan::port_buffer $out_port $source $buffer $port_net
  } else {
    $bterm connect $source
  }
}

proc scan::clean_name {name} {
  return [string map {[ "" ] ""} $name]
}

# A buffer from net to a new net, or to output_net, placed at the port
proc scan::port_buffer {port net master_name {output_net ""}} {
  set block [scan::block]
  set name [scan::clean_name $port]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  if {$output_net eq ""} {
    set output_net [odb::dbNet_create $block ${name}_buffered]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net

  set pin_box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

# A net left without load loses the tie or buffer that drove it.
proc scan::remove_idle {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name] || [string match BUF* $master_name]} {
      set input [$inst findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      if {$upstream ne "NULL"} {
        scan::remove_idle $upstream
      }
    }
  }
}

# Stitch every free scan flop into chains between the given port pairs,
# for example {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}.
proc scan::stitch {port_pairs {buffer ""} {flops {}}} {
  if {![llength $flops]} {
    set flops [scan::free_flops]
  }
  set chains [scan::order $flops [llength $port_pairs]]
  foreach pair $port_pairs chain $chains {
    lassign $pair in_port out_port
    scan::connect $in_port $chain $out_port $buffer
    utl::info FLW 904 "scan chain $in_port -> $out_port: [llength $chain] flip-flops"
  }
  return $chains
}
