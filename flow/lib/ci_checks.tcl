# Flow checks on a placed database, for one mode
# Environment: CHECK_ODB, CHECK_SDC, CHECK_MODE, and the flow's library
# variables. Fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set mode $::env(CHECK_MODE)
set failures {}

# Constraints that match nothing
# The object queries are wrapped while the SDC is read, so that an empty
# match is counted even where the command using it would pass silently.
namespace eval check {
  variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::check::unmatched "COMMAND $args"
    }
    return $found
  }]
}
source $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::check::$command ::$command
}
foreach query $::check::unmatched {
  puts "unmatched: $query"
}
if {[llength $::check::unmatched]} {
  lappend failures "[llength $::check::unmatched] constraint queries match nothing"
}

# Timing setup
# In the shift mode the clock gates' test enable is held high by case
# analysis, and OpenSTA then passes no clock edge through them. Unconstrained
# endpoints are accepted there only on registers behind a clock gate, and on
# pins and outputs that only such registers drive.
proc gated_register {inst} {
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {![llength $clock_pin]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
    if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc explained_endpoint {name} {
  set endpoint [get_ports -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      return 0
    }
    if {[gated_register [get_cells -of_objects $endpoint]]} {
      return 1
    }
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![gated_register [get_cells -of_objects $start]]} {
      return 0
    }
  }
  return 1
}

set setup_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
set setup_problems 0
foreach error $setup_errors {
  set objects [lrange $error 1 end]
  set unexplained $objects
  if {$mode ne "func" && [string match *unconstrained* [lindex $error 0]]} {
    set unexplained {}
    foreach object $objects {
      if {![explained_endpoint $object]} {
        lappend unexplained $object
      }
    }
    puts "check_setup: [lindex $error 0] ([expr {[llength $objects] - [llength $unexplained]}] behind clock gates)"
  } else {
    puts "check_setup: [lindex $error 0]"
  }
  foreach object [lrange $unexplained 0 9] {
    puts "  $object"
  }
  if {[llength $unexplained] || ![llength $objects]} {
    incr setup_problems
  }
}
if {$setup_problems} {
  lappend failures "check_setup reports $setup_problems kinds of problem"
}

# Macros
# Every block-class instance is placed, inside the core, on the manufacturing
# grid, and clear of every other macro.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  } elseif {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies
# Every supply pin of every instance is on a supply net of its own kind, and
# each supply net is one connected grid. Cells are not yet on their rows after
# global placement, so the grid is checked without them.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

puts [format "mode %s: %d macros, %d setup problems, %d unmatched queries, %d open supply pins" \
  $mode [llength $macros] $setup_problems [llength $::check::unmatched] $open_supplies]
if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL: $failure"
  }
  exit 1
}
puts "CHECK PASS ($mode)"
