# Flat timing of recombiner across its tile instances, one mode and one corner per session

set design recombiner
set tile_module recombiner_tile
set tile_count 8
set path_count 2
set failures {}
set extracted 0
set started [clock milliseconds]

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
  puts [format "flat_seconds %.0f" $seconds]
  set label [expr {[info exists ::corner] ? "$::mode $::corner" : "not started"}]
  if {[llength $::failures]} {
    puts "FLAT TIMING FAIL $label: [llength $::failures] failure(s)"
    foreach message $::failures {
      puts "  $message"
    }
    exit 1
  }
  if {!$::extracted} {
    puts "FLAT TIMING CLEAN ON ESTIMATES $label: not extracted parasitics, development only, not a pass"
  } else {
    puts "FLAT TIMING PASS $label"
  }
  exit 0
}

proc stop {message} {
  fail $message
  finish
}

proc step {name} {
  puts [format "\n== %s (%.0f s)" $name [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Runs a script with the tool's output captured, echoes it and returns
# {error-code output result}
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  return [list $code $output $result]
}

proc warnings {output} {
  return [lsearch -all -inline -regexp [split $output "\n"] {^(Warning|Error)}]
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

# Inputs
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set libraries [setting FLAT_LIBS]
set top_netlist [setting FLAT_TOP_NETLIST]
set tile_netlist [setting FLAT_TILE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set tile_spef [setting FLAT_TILE_SPEF]
set sdc [setting FLAT_SDC]
set allow_estimates [expr {[info exists ::env(FLAT_ALLOW_ESTIMATES)] && $::env(FLAT_ALLOW_ESTIMATES) eq "1"}]

puts "flat timing of $design, mode $mode, corner $corner"
puts "top netlist   $top_netlist"
puts "tile netlist  $tile_netlist"
puts "top SPEF      $top_spef"
puts "tile SPEF     $tile_spef"
puts "constraints   $sdc"
puts "libraries     [llength $libraries] files"

set missing 0
foreach file [concat $libraries [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc]] {
  if {![file readable $file]} {
    fail "missing file: $file"
    set missing 1
  }
}
if {$missing} {
  finish
}

# Kind of parasitics
# OpenROAD writes SPEF from extraction and from placement estimates alike.
# The estimate carries a fixed placeholder date, and the development
# export renames its program as well.
proc spef_header {file} {
  set channel [open $file]
  set program ""
  set date ""
  while {[gets $channel line] >= 0 && ![string match "\\*D_NET*" $line] && ![string match "\\*NAME_MAP*" $line]} {
    regexp {^\*PROGRAM\s+"([^"]*)"} $line -> program
    regexp {^\*DATE\s+"([^"]*)"} $line -> date
  }
  close $channel
  return [list $program $date]
}

set extracted 1
foreach file [list $top_spef $tile_spef] {
  lassign [spef_header $file] program date
  set kind [expr {$program eq "OpenROAD" && ![string match "*1111" $date] ? "extracted" : "not extracted"}]
  puts "SPEF $file: program \"$program\", date \"$date\", $kind"
  if {$kind ne "extracted"} {
    set extracted 0
  }
}
if {!$extracted} {
  puts ""
  puts "*** NOT ON EXTRACTED PARASITICS: development run, the figures below are estimates ***"
  puts ""
  if {!$allow_estimates} {
    stop "parasitics are not extracted and FLAT_ALLOW_ESTIMATES is not 1"
  }
}

# Libraries
# Every ASAP7 library repeats warning 1212 (a timing group on an output
# port), which the flow suppresses as well.
step "libraries"
suppress_msg 1212
foreach library $libraries {
  lassign [captured {read_liberty $library}] code output result
  if {$code} {
    stop "liberty $library: $result"
  }
}

# Netlists
# The tile comes from its own netlist, so each instance is linked flat
# from the same cells, never from the tile's Liberty view.
step "netlists"
foreach netlist [list $tile_netlist $top_netlist] {
  lassign [captured {read_verilog $netlist}] code output result
  if {$code} {
    stop "netlist $netlist: $result"
  }
}
lassign [captured {link_design -no_black_boxes $design}] code output linked
if {$code || !$linked} {
  stop "link_design $design failed"
}

proc leaves {instance} {
  set found {}
  set children [$instance child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {[$child is_leaf]} {
      lappend found $child
    } else {
      lappend found {*}[leaves $child]
    }
  }
  $children finish
  return $found
}

set tiles {}
set tile_cells {}
set top_cells {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[$child is_leaf]} {
    lappend top_cells $child
  } elseif {[[$child cell] name] eq $tile_module} {
    lappend tiles $child
    lappend tile_cells {*}[leaves $child]
  } else {
    lappend top_cells {*}[leaves $child]
  }
}
$children finish

set unlinked {}
foreach instance [concat $top_cells $tile_cells] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  }
}
puts "tile instances [llength $tiles]: [lsort [lmap tile $tiles {get_full_name $tile}]]"
puts "leaf cells: top [llength $top_cells], tiles [llength $tile_cells]"
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells without a Liberty cell, first [lrange $unlinked 0 9]"
}
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] instances of $tile_module, expected $tile_count"
}

# Parasitics
# Each tile instance gets the tile's SPEF under its own path, and OpenSTA
# joins the top's and the tile's halves of a net that crosses the tile edge.
# The top must be read first: read after the tiles, it drops their halves.
step "parasitics"
proc read_parasitics {file args} {
  lassign [captured {read_spef {*}$args $file}] code output result
  if {$code} {
    fail "SPEF $file [join $args]: $result"
  } elseif {[llength [warnings $output]]} {
    fail "SPEF $file [join $args]: [llength [warnings $output]] warnings, first [lindex [warnings $output] 0]"
  }
}

proc read_all_parasitics {} {
  read_parasitics $::top_spef
  foreach tile $::tiles {
    read_parasitics $::tile_spef -path [get_full_name $tile]
  }
}
read_all_parasitics

# Constraints
# As in the flow after clock tree synthesis, ::clock_tree_built makes the
# SDC propagate the clocks and count port budgets from the register nearest
# the mean arrival.
step "constraints"
set ::clock_tree_built 1
# The flow frees scan_en for hold repair. Here the functional mode holds it
# by case analysis, as sign-off does.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# Reference register of the port budgets
# In the top's own timing the tiles and SRAMs are macros, which
# at_mean_arrival leaves out, so the reference is the register nearest the
# mean of the top's registers. Linked flat, the tiles' registers outnumber
# the top's and would move it, so while the SDC is read all_registers gives
# the top's registers alone.
set top_registers {}
foreach cell $top_cells {
  set library_cell [$cell liberty_cell]
  if {$library_cell ne "NULL" && ![get_property $library_cell is_memory]} {
    dict set top_registers $cell 1
  }
}
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::flat_all_registers {*}$args] {
    set instance [expr {[sta::object_type $object] eq "Instance" ? $object : [$object instance]}]
    if {[dict exists $::top_registers $instance]} {
      lappend found $object
    }
  }
  return $found
}
if {![llength [sta::all_registers -clock_pins]]} {
  stop "no register clock pin among the top's own cells"
}
lassign [captured {source $sdc}] code output result
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$code} {
  fail "constraints $sdc: $result"
}
foreach line [warnings $output] {
  fail "constraints $sdc: $line"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ","] clock label
  puts "port budgets of $clock count from $label"
  if {![dict exists $top_registers [$::clock_arrival::chosen($key) instance]]} {
    fail "port budgets of $clock count from $label, which is no register of the top"
  }
}
set_propagated_clock [all_clocks]

# The specification's 5% on every cell and net, early and late. The SDC's
# derates without a type mean the same in OpenSTA, and the SRAM cells keep
# their own 10%, which takes precedence over these.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# A port load set after the SDC has timed the design (at_mean_arrival) is
# timed wrongly until the SPEF is read again, so every SPEF is read again.
step "parasitics again"
read_all_parasitics

# Annotation
# A driver with no load has no wire to extract, so it needs no parasitics.
# Such are unused SRAM outputs and input ports, and the clock tree's dummy
# loads. Every other driver must be annotated over its whole net.
proc has_loads {pin} {
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && ![$other is_hierarchical] && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

set report [lindex [captured {report_parasitic_annotation -report_unannotated}] 1]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  stop "report_parasitic_annotation gave no counts"
}
set section ""
set unloaded 0
set bare {}
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "bare" : "partial"}]
  } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin is_driver] && ![has_loads $pin]} {
      incr unloaded
    } else {
      lappend bare $name
    }
  }
}
puts "drivers without parasitics: $unannotated, of which $unloaded drive no load"
if {[llength $bare] != $unannotated - $unloaded} {
  stop "report_parasitic_annotation listed [expr {[llength $bare] + $unloaded}] of $unannotated drivers"
}
if {[llength $bare] || $partial} {
  fail "[llength $bare] loaded drivers without parasitics (first [lrange $bare 0 4]) and $partial with part of their net missing"
}

# Path groups by where paths start and end
# They only sort paths for the report. Slack is the same without them.
step "timing"
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
group_path -name tile_to_tile -from $tile_cells -to $tile_cells
group_path -name top_to_tile -from $top_starts -to $tile_cells
group_path -name tile_to_top -from $tile_cells -to $top_ends
group_path -name top_to_top -from $top_starts -to $top_ends
set groups {tile_to_tile top_to_tile tile_to_top top_to_top}

proc slack_ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return "none"
  }
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# Tile pins that a path crosses, such as u_tile_3/sample_data[4]
proc crossings {path_end} {
  set crossed {}
  set previous ""
  foreach pin [[$path_end path] pins] {
    if {$previous ne ""} {
      set from [get_full_name $previous]
      set to [get_full_name $pin]
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical]} {
          continue
        }
        set instance [get_full_name [$other instance]]
        if {[string match "$instance/*" $from] != [string match "$instance/*" $to]} {
          lappend crossed [get_full_name $other]
        }
      }
      $connected finish
    }
    set previous $pin
  }
  return $crossed
}

set summary {}
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  set violations [sta::endpoint_violation_count $min_max]
  lappend summary [format "flat_%s_wns_ps %s" $check [slack_ps $worst]]
  lappend summary [format "flat_%s_tns_ps %.1f" $check [sta::time_sta_ui $total]]
  lappend summary [format "flat_%s_violating_endpoints %d" $check $violations]
  if {$worst < 0 && abs($worst) <= 1e-3} {
    fail [format "%s slack %.1f ps, %d violating endpoints" $check [sta::time_sta_ui $worst] $violations]
  }

  foreach group $groups {
    set ends [find_timing_paths -path_group $group -path_delay $min_max -group_path_count 1]
    set slack [expr {[llength $ends] ? [slack_ps [[lindex $ends 0] slack]] : "none"}]
    lappend summary [format "flat_%s_%s_ps %s" $check $group $slack]
  }

  puts "\n== worst $check paths, $path_count in each group"
  foreach group $groups {
    set ends [find_timing_paths -path_group $group -path_delay $min_max -group_path_count $path_count]
    set rank 0
    foreach path_end $ends {
      set path [$path_end path]
      set crossed [crossings $path_end]
      puts [format "%s %s %d: slack %s ps, %s to %s, crosses %s" $check $group [incr rank] \
              [slack_ps [$path_end slack]] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]] \
              [expr {[llength $crossed] ? [join $crossed ", "] : "no tile edge"}]]
    }
    report_checks -path_group $group -path_delay $min_max -group_path_count $path_count \
      -format full_clock_expanded -fields {input_pin slew cap} -digits 1
  }
}

# Arrival at each reference register, midway between early and late
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ","] clock label
  set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  if {[dict exists $arrivals $clock]} {
    lappend summary [format "flat_reference_%s_ps %.1f" $clock [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]]
  }
}

step "summary"
puts "parasitics [expr {$extracted ? "extracted" : "NOT EXTRACTED (estimates, development only)"}]"
foreach line $summary {
  puts $line
}
finish
