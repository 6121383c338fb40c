# ECO on a routed level: slew, setup and hold repair against extracted wires
# The stages before routing repair against estimated wires, which left
# fast-corner hold a few ps short and some long nets over the slew limit once
# the routed tile was extracted. Both are repaired here once more, and only
# the nets that the repair touches are routed again. The result is written as
# the filled database of the finishing stage.
# Environment: ECO_SPEF, ECO_SDC, ECO_CHECKS (a folder of timing_check.tcl
# results on the routed database), ECO_PLACE_TCL (optional, sourced ahead of
# legalization), ECO_READING_ONLY (optional, stops after the reading), and
# the flow's variables.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_ROOT)/flow/lib/eco_route.tcl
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

# Sign-off's reading
# Each file in ECO_CHECKS holds one mode at one corner, timed with that
# corner alone and the mode's own case analysis, as sign-off times it, with
# the reference registers of its port budgets and its worst endpoints.
set hold_margin 8.0
set check_figures {}
set listed_holds [dict create]
set references [dict create]
set signoff_worst [dict create]
if {![info exists ::env(ECO_CHECKS)] || $::env(ECO_CHECKS) eq ""} {
  utl::error FLW 939 "ECO: no ECO_CHECKS folder"
}
set check_files [lsort [glob -nocomplain -directory $::env(ECO_CHECKS) *.txt]]
if {![llength $check_files]} {
  utl::error FLW 939 "ECO: no timing checks in $::env(ECO_CHECKS)"
}
foreach path $check_files {
  lassign [split [file rootname [file tail $path]] _] mode corner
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
      reference {
        if {$mode eq "func"} {
          dict set references $corner [lindex $fields 1] [lindex $fields 2]
        }
      }
      worst {
        if {$mode eq "func"} {
          dict set signoff_worst $corner [lindex $fields 1] [lrange $fields 2 3]
        }
      }
    }
  }
  close $file
}
foreach figure $check_figures {
  puts "sign-off reading: [join $figure { }]"
}

# Constraints as sign-off reads them at one corner
# at_mean_arrival picks the register nearest the mean clock arrival over all
# loaded corners, so with both corners loaded it picked another register
# than sign-off's session of the slow corner alone, and the repair aimed at a
# setup figure 2.7 ps better than sign-off's on the top's memory-port paths
# (release-3). Each read here names the register that the check session of
# the given corner picked. scan_en is held low, as sign-off holds it, unless
# the repair asks for it free.
set file [open $::env(ECO_SDC)]
set pinned_sdc [regsub -all {\[at_mean_arrival (\S+)\]} [read $file] {[eco_reference \1]}]
close $file
set flow_scan_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] ? $::env(SCAN_ENABLE_FREE) : 0}]

proc eco_reference {clock} {
  if {![dict exists $::references $::reference_corner $clock]} {
    utl::error FLW 951 "ECO: the $::reference_corner check gives no reference register for $clock"
  }
  set name [dict get $::references $::reference_corner $clock]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    utl::error FLW 952 "ECO: reference pin $name of $clock not found"
  }
  return [list -clock $clock -reference_pin $pins]
}

proc read_constraints {corner scan_free} {
  set ::reference_corner $corner
  if {$scan_free} {
    set ::env(SCAN_ENABLE_FREE) 1
    catch {unset_case_analysis [get_ports scan_en]}
  } else {
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
  }
  set ::clock_tree_built 1
  uplevel #0 $::pinned_sdc
  read_extracted
}

# The ECO's own reading
# Each loaded corner is read with its own reference registers and scan_en
# held, and must give sign-off's worst slack, on sign-off's worst endpoint.
read_extracted
utl::info FLW 931 "ECO: figures as routed, against sign-off's reading"
set differences 0
foreach corner $::env(CORNERS) {
  read_constraints $corner 0
  foreach {kind delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
                         -group_path_count 1 -endpoint_path_count 1] 0]
    set eco_pin [get_full_name [get_property $worst endpoint]]
    set eco_slack [format %.1f [get_property $worst slack]]
    if {![dict exists $signoff_worst $corner $kind]} {
      utl::error FLW 953 "ECO: the func $corner check gives no worst $kind endpoint"
    }
    lassign [dict get $signoff_worst $corner $kind] signoff_pin signoff_slack
    set endpoint [get_pins -quiet $signoff_pin]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $signoff_pin]
    }
    set there [lindex [find_timing_paths -path_delay $delay -corner $corner \
                         -to $endpoint -group_path_count 1] 0]
    set there_slack [format %.1f [get_property $there slack]]
    set same [expr {abs($eco_slack - $signoff_slack) < 0.05 && abs($there_slack - $signoff_slack) < 0.05}]
    puts [format "ECO reading %-5s %-5s %7s ps %s | sign-off %7s ps %s | ECO at sign-off's endpoint %7s ps%s" \
            $corner $kind $eco_slack $eco_pin $signoff_slack $signoff_pin $there_slack [expr {$same ? "" : "  DIFFERS"}]]
    if {!$same} {
      incr differences
    }
  }
}
report_check_types -max_slew -max_capacitance -violators
if {$differences} {
  utl::error FLW 950 "ECO: $differences readings differ from sign-off's"
}
if {[info exists ::env(ECO_READING_ONLY)] && $::env(ECO_READING_ONLY)} {
  utl::info FLW 954 "ECO: readings agree, stopping before repair as asked"
  exit
}

# Nothing to repair
# Rerouting on a routed level can stall on markers that the first route did
# not have, so the routed database passes through untouched when slew and
# capacitance are within their limits and hold keeps the ECO's margin.
set repair 0
foreach figure $check_figures {
  lassign $figure check kind value
  if {($kind eq "setup" && $value < 0) || ($kind eq "hold" && $value < $hold_margin)
      || ([string match *_violations $kind] && $value > 0)} {
    set repair 1
  }
}
if {!$repair} {
  utl::info FLW 934 "ECO: nothing to repair, the routed database is passed on"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Repairs
# Setup is repaired on the slow corner's reference registers and hold on the
# fast corner's, with scan_en as the flow leaves it.
eco::snapshot
eco::remove_fill
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
read_constraints slow $flow_scan_free
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -verbose
read_constraints fast $flow_scan_free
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
# the repair left alone.
if {[info exists ::env(ECO_PLACE_TCL)] && $::env(ECO_PLACE_TCL) ne ""} {
  source $::env(ECO_PLACE_TCL)
}
eco::legalize

# Routing of the touched nets
eco::unroute_changed
global_route -end_incremental
eco::route $::env(REPORTS_DIR)/5_eco_drc.rpt
eco::restore_fill $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
