# Placed buffer tree for a high-fanout enable

namespace eval enable_tree {}

# Cuts a list of {x y item} into parts of nearly equal size, always across
# the longer side of the part being cut
proc enable_tree::partition {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set left_parts [expr {$parts / 2}]
  set count [expr {round(double([llength $sorted]) * $left_parts / $parts)}]
  return [concat \
    [enable_tree::partition [lrange $sorted 0 [expr {$count - 1}]] $left_parts] \
    [enable_tree::partition [lrange $sorted $count end] [expr {$parts - $left_parts}]]]
}

proc enable_tree::centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc enable_tree::pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer for each part, placed at the centre of its loads. Returns the
# buffers' input pins with their points, for the next level up. A net never
# takes its driver's name: SPEF would read its nodes as that cell's pins.
proc enable_tree::buffer_parts {parts master prefix level {index 0}} {
  set block [ord::get_db_block]
  set inputs {}
  foreach part $parts {
    set name "${prefix}_${level}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    [$inst findITerm Y] connect $net
    foreach point $part {
      set load [lindex $point 2]
      if {[$load getNet] ne "NULL"} {
        $load disconnect
      }
      $load connect $net
    }
    lassign [enable_tree::centre $part] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend inputs [list $x $y [$inst findITerm A] $part]
    incr index
  }
  return $inputs
}

# Loads behind the buffers that earlier steps put on the net. Those buffers
# and their nets are removed.
proc enable_tree::collect_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && ![$inst isDoNotTouch]} {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend loads {*}[enable_tree::collect_loads $output_net]
        odb::dbNet_destroy $output_net
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Builds the tree below the net that drives the enable's loads. levels is a
# list of {master fanout}, leaves first. Leaves never mix members of a
# placement group with other cells, and a leaf whose loads all sit in one
# group joins that group, so the legalizer keeps it beside them.
proc enable_tree::build {net prefix levels root_fanout} {
  set db [ord::get_db]
  set points {}
  foreach iterm [enable_tree::collect_loads $net] {
    lappend points [concat [enable_tree::pin_point $iterm] [list $iterm]]
  }
  set load_count [llength $points]

  # Leaves, one set for each placement group
  lassign [lindex $levels 0] master_name fanout
  set master [$db findMaster $master_name]
  array set by_group {}
  foreach point $points {
    set group [[[lindex $point 2] getInst] getGroup]
    lappend by_group($group) $point
  }
  set leaves {}
  set level 0
  foreach group [lsort [array names by_group]] {
    set members $by_group($group)
    set count [expr {int(ceil(double([llength $members]) / $fanout))}]
    set built [enable_tree::buffer_parts [enable_tree::partition $members $count] $master $prefix $level [llength $leaves]]
    if {$group ne "NULL"} {
      foreach input $built {
        $group addInst [[lindex $input 2] getInst]
      }
    }
    lappend leaves {*}$built
  }
  set inputs [lmap input $leaves {lrange $input 0 2}]
  utl::info FLW 940 "$prefix: [llength $inputs] leaf buffers for $load_count loads"

  # Branches until the driver's own fanout is reached, the last kind repeated
  while {[llength $inputs] > $root_fanout} {
    incr level
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] master_name fanout
    set count [expr {int(ceil(double([llength $inputs]) / $fanout))}]
    set built [enable_tree::buffer_parts [enable_tree::partition $inputs $count] [$db findMaster $master_name] $prefix $level]
    set inputs [lmap input $built {lrange $input 0 2}]
    utl::info FLW 941 "$prefix: [llength $inputs] buffers at level $level"
  }

  # Root
  foreach input $inputs {
    [lindex $input 2] connect $net
  }

  # Kept from the resizer
  # global_connect passes over cells that are kept, so their supply pins are
  # joined first.
  global_connect
  $net setDoNotTouch 1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}_*" [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}
