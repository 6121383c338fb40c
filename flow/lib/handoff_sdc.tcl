# Hand-off SDC of one mode, or the check of one in a fresh session
# Environment: HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC (the SDC to read),
# HANDOFF_FIGURES, HANDOFF_WRITE (only when writing), and the flow's library
# variables (CORNERS with SLOW_LIB_FILES and FAST_LIB_FILES).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Each corner reads the SPEF on its own, before and after the SDC, as in the
# stage report
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}
read_extracted

# Slack by corner, overall and from or to each port (ps)
proc figures {} {
  set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
  set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      lappend lines [format "%s %s worst %.2f total %.2f" $corner $check \
        [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
      foreach port $inputs {
        lappend lines "$corner $check from $port [path_slack -from [get_ports $port] -path_delay $side -corner $corner]"
      }
      foreach port $outputs {
        lappend lines "$corner $check to $port [path_slack -to [get_ports $port] -path_delay $side -corner $corner]"
      }
    }
  }
  return $lines
}

proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

if {[info exists ::env(HANDOFF_WRITE)]} {
  # Project constraints
  # The sign-off helper that they source picks the register nearest the
  # mean clock arrival, and write_sdc names its clock pin as -reference_pin.
  # The pin is kept rather than its latency, because the latency differs by
  # corner and one figure would be right at one corner only.
  set ::clock_tree_built 1
  source $::env(HANDOFF_SDC)
  read_extracted

  set file [open $::env(HANDOFF_FIGURES) w]
  puts $file [join [figures] \n]
  close $file

  write_sdc -no_timestamp $::env(HANDOFF_WRITE)
  set file [open $::env(HANDOFF_WRITE)]
  set written [read $file]
  close $file
  set file [open $::env(HANDOFF_WRITE) w]
  puts $file "# Written by write_sdc from [file tail $::env(HANDOFF_SDC)] on [file tail $::env(HANDOFF_ODB)]."
  puts $file "# Port budgets count from the clock at their -reference_pin, the register"
  puts $file "# nearest the mean clock arrival. The exceptions' reasons are in the source SDC."
  puts -nonewline $file $written
  close $file
  utl::info FLW 970 "hand-off SDC written: $::env(HANDOFF_WRITE)"
  exit
}

# Check
# The SDC must stand alone, read without a message, and give every figure of
# the project's constraints.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M.*$} $text line]} {
  utl::error FLW 971 "SDC CHECK FAIL: $::env(HANDOFF_SDC) sources another file: $line"
}

utl::teeStringBegin
read_sdc $::env(HANDOFF_SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^.*\[(WARNING|ERROR) .*$} $messages line]} {
  utl::error FLW 972 "SDC CHECK FAIL: reading $::env(HANDOFF_SDC) gave: $line"
}
read_extracted

set file [open $::env(HANDOFF_FIGURES)]
set expected [split [string trimright [read $file]] \n]
close $file
set found [figures]
set differences 0
foreach want $expected got $found {
  if {$want ne $got} {
    incr differences
    if {$differences <= 10} {
      puts "project SDC: $want"
      puts "hand-off SDC: $got"
    }
  }
}
foreach line $found {
  if {[regexp {^\S+ \S+ worst } $line]} {
    puts $line
  }
}
if {$differences} {
  utl::error FLW 973 "SDC CHECK FAIL: $differences of [llength $expected] figures differ from the project SDC's"
}
puts "SDC CHECK PASS: [llength $found] figures equal the project SDC's"
