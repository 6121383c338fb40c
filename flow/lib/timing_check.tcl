# Timing of a routed level in one mode at one corner
# Environment: CHECK_ODB, CHECK_SPEF, CHECK_SDC, CHECK_CORNER (slow, fast or
# typical, whose libraries are SLOW_, FAST_ or TYPICAL_LIB_FILES), CHECK_OUT,
# CHECK_HOLD_MARGIN and CHECK_CLOCK_SLEW (ps; the clock pins' limit, which
# applies at the typical corner).
# Only one corner's libraries are loaded and the mode's SDC is read with its
# own case analysis, as sign-off reads them. The flow's two-corner sessions
# time with scan_en free, and after a repair they time the nets it touched
# on global-route estimates, which once called a port path met that missed
# by 8.5 ps here (top-route-4).

set corner $::env(CHECK_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
unset -nocomplain ::env(SCAN_ENABLE_FREE)

read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set out [open $::env(CHECK_OUT) w]

# Reference registers of the port budgets and the worst endpoints
# An ECO session with several corners loaded pins the same registers, so
# that its repair and its reading follow this corner's.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock_name [lindex [split $key ,] 0]
    puts $out "reference $clock_name [string range $key [string length $clock_name]+1 end]"
  }
}
foreach {kind delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$worst ne ""} {
    puts $out "worst $kind [get_full_name [get_property $worst endpoint]] [format %.1f [get_property $worst slack]]"
  }
}

puts $out "setup [ps [sta::worst_slack_cmd max]]"
puts $out "hold [ps [sta::worst_slack_cmd min]]"
puts $out "slew_violations [sta::max_slew_violation_count]"
puts $out "capacitance_violations [sta::max_capacitance_violation_count]"

# Clock pin slew
if {$corner eq "typical"} {
  set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -filter "is_macro==1"] -filter "is_clock==1"]]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(CHECK_CLOCK_SLEW)} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "clock_slew %.1f %s %d of %d pins over %s" $worst $worst_pin $over [llength $clock_pins] $::env(CHECK_CLOCK_SLEW)]
}

# Endpoints short of the hold margin, with their setup slack
# The path ends are read out before any slack query, which frees them.
set margin [expr {$::env(CHECK_HOLD_MARGIN) * 1e-12}]
set hold_ends [lmap end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
  list [get_property $end endpoint] [get_property $end slack]
}]
set setup_ends [lmap end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  list [get_property $end endpoint] [get_property $end slack]
}]
foreach end $hold_ends {
  lassign $end pin slack
  puts $out "hold_pin [get_full_name $pin] [format %.1f $slack] [format %.1f [get_property $pin slack_max]]"
}
foreach end $setup_ends {
  lassign $end pin slack
  puts $out "setup_pin [get_full_name $pin] [format %.1f $slack]"
}
close $out

report_checks -path_delay min -digits 1
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -violators
