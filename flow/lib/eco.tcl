# ECO on a routed level: slew, setup and hold repair against extracted wires
# The stages before routing repair against estimated wires, which left
# fast-corner hold a few ps short and some long nets over the slew limit once
# the routed tile was extracted. Both are repaired here once more, and only
# the nets that the repair touches are routed again. The result is written as
# the filled database of the finishing stage.
# Environment: ECO_SPEF, ECO_SDC, ECO_CHECKS (optional, a folder of
# timing_check.tcl results on the routed database), ECO_PLACE_TCL (optional,
# sourced ahead of legalization), and the flow's variables.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Extracted parasitics
# The SPEF comes from a session of its own, since extraction drops the
# router's patches. Each corner reads it separately, because a single read
# left the fast corner's hold some 6 ps off, and it is read again after the
# SDC, whose port loads are otherwise timed wrongly.
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_extracted
set ::clock_tree_built 1
source $::env(ECO_SDC)
read_extracted

utl::info FLW 931 "ECO: figures as routed"
foreach corner $::env(CORNERS) {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -violators

# Sign-off's reading
# Each file in ECO_CHECKS holds one mode at one corner, timed with that
# corner alone and the mode's own case analysis, as sign-off times it. The
# two-corner session here, with scan_en free, has called a port path met
# that those sessions did not.
set hold_margin 8.0
set check_figures {}
set listed_holds [dict create]
if {[info exists ::env(ECO_CHECKS)] && $::env(ECO_CHECKS) ne ""} {
  set check_files [lsort [glob -nocomplain -directory $::env(ECO_CHECKS) *.txt]]
  if {![llength $check_files]} {
    utl::error FLW 939 "ECO: no timing checks in $::env(ECO_CHECKS)"
  }
  foreach path $check_files {
    set corner [lindex [split [file rootname [file tail $path]] _] end]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      set fields [split [string trim $line]]
      switch -- [lindex $fields 0] {
        setup - hold - slew_violations - capacitance_violations {
          lappend check_figures [list [file rootname [file tail $path]] {*}$fields]
        }
        hold_pin {
          lassign $fields kind pin slack setup_slack
          dict lappend listed_holds $pin [list $corner $slack $setup_slack]
        }
      }
    }
    close $file
  }
  foreach figure $check_figures {
    puts "sign-off reading: [join $figure { }]"
  }
}

# Nothing to repair
# Rerouting on a routed level can stall on markers that the first route did
# not have, so the routed database passes through untouched when slew and
# capacitance are within their limits and hold keeps the ECO's margin.
set repair 0
if {[llength $check_figures]} {
  foreach figure $check_figures {
    lassign $figure check kind value
    if {($kind eq "setup" && $value < 0) || ($kind eq "hold" && $value < $hold_margin)
        || ([string match *_violations $kind] && $value > 0)} {
      set repair 1
    }
  }
} else {
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    set repair 1
  }
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -min -corner $corner] < $hold_margin || [sta::worst_slack -max -corner $corner] < 0} {
      set repair 1
    }
  }
}
if {!$repair} {
  utl::info FLW 934 "ECO: nothing to repair, the routed database is passed on"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Cells and connections as routed
# They are kept by name. Object handles of the fillers that are removed next
# are reused for new cells, and on the first routed top that hid every new
# hold buffer from the comparison below.
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [cell_state $inst]
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repairs
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin [expr {$hold_margin + 2}] -setup_margin 0 -verbose

# Hold endpoints from sign-off's reading
# Each endpoint that a check session found under the margin gets buffers at
# its pin, enough for the shortfall at about 10 ps a buffer at FF and 20 at
# SS, unless its setup slack is under 60 ps, where it is left to the repair.
set per_buffer {fast 10.0 slow 20.0 typical 14.0}
dict for {name readings} $listed_holds {
  set count 0
  set setup_slack 1e9
  foreach reading $readings {
    lassign $reading corner slack setup
    set delay [expr {[dict exists $per_buffer $corner] ? [dict get $per_buffer $corner] : 10.0}]
    set count [expr {max($count, int(ceil(($hold_margin + 4.0 - $slack) / $delay)))}]
    set setup_slack [expr {min($setup_slack, $setup)}]
  }
  set count [expr {min($count, 4)}]
  if {$setup_slack < 60.0} {
    utl::warn FLW 937 "ECO: $name short of hold with $setup_slack ps of setup slack, left to the repair"
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 938 "ECO: no pin $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getNet] isDoNotTouch]} {
    utl::warn FLW 928 "ECO: $name short of hold on a net kept from the resizer"
    continue
  }
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_listed -net_name hold_listed_net
  }
  utl::info FLW 936 "ECO: $count buffers at $name"
}

# Endpoints that hold repair leaves
# repair_timing left a scan input's first flip-flop at -6.9 ps on the routed
# top (a port path, which gets no common-path credit). Each endpoint still
# under the margin gets a buffer at its pin, at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                   -group_path_count 100 -endpoint_path_count 1] {
      set pin [$end pin]
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_patch -net_name hold_patch_net
  }
  utl::info FLW 929 "ECO: round $round, [llength $pins] hold endpoints buffered at their pins"
}

# Legalization of new and resized cells only
# The level's own placement hook goes first, since it may move cells that
# the repair left alone. The cells that are still as routed are locked, so
# that the legalizer makes room around them and their wires stay.
if {[info exists ::env(ECO_PLACE_TCL)] && $::env(ECO_PLACE_TCL) ne ""} {
  source $::env(ECO_PLACE_TCL)
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net loses its wires when its pins changed or one of its cells is new,
# resized or moved. The resizer has already removed those of the nets that
# it changed while global routing was incremental.
set dirty [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" &&
      (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set dirty $net 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller] ||
      ([dict exists $before $name] && [dict get $before $name] eq [cell_state $inst])} {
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
utl::info FLW 930 "ECO: wires of $changed nets removed"
global_route -end_incremental

# Non-default rules
# The tree's root nets carry a double-spacing rule. Routing again around
# them, the router held their existing wires to that rule against the M1 and
# M2 rails and stopped at 240 such markers on the tile (tile-eco-1), where the
# first route had none. The rule is dropped for the ECO's route, so the wires
# are held to the LEF's spacing, as sign-off holds them.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 935 "ECO: non-default rule dropped from $ndr_nets nets"

# Router settings as in the flow's own detailed route
set router_args {}
append_env_var router_args dbProcessNode -db_process_node 1
append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair did not touch. That net loses its wires too, and the
# router runs again, at most four times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$router_args -verbose 1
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
set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
  utl::error FLW 933 "ECO: $markers routing violations remain (5_eco_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
