# Leaf balance of the top's register tree
# The tree builder left the spine registers spread over 64 ps at the slow
# corner, with some leaves behind long wires around the SRAMs. Sign-off holds
# every register on a port path within 30 ps of the mean, and in shift mode
# that is every register, since scan_en reaches them all. Each leaf (a tree
# buffer or clock gate that drives registers) is delayed at its input until
# its registers' mean arrival meets that of the latest leaf. Each SRAM has a
# leaf of its own, balanced the same way.

namespace eval leaf_balance {
  variable tolerance 4e-12
  # Slowest first, since the first goes to the leaf that needs the most
  variable buffers {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
}

# {input pin of the leaf driver {register clock pins}} for one clock
proc leaf_balance::leaves {clock} {
  set leaves [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    set root [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    dict lappend leaves $root $pin
  }

  # SRAM leaves (clock_finish.tcl), one SRAM each
  foreach leaf $::sram_leaves {
    lassign $leaf buffer iterm
    dict set leaves [$buffer findITerm A] [list [leaf_balance::sta_pin $iterm]]
  }
  return $leaves
}

proc leaf_balance::sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers' arrivals come from the latencies; an SRAM's clock pin is read
# on its own, since the latencies leave macros out
proc leaf_balance::arrival {arrivals pin} {
  if {[dict exists $arrivals clk $pin]} {
    return [dict get $arrivals clk $pin slow]
  }
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
}

proc leaf_balance::measure {leaves} {
  estimate_parasitics -placement
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set means [dict create]
  dict for {root pins} $leaves {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [leaf_balance::arrival $arrivals $pin]}]
    }
    dict set means $root [expr {$total / [llength $pins]}]
  }
  return $means
}

proc leaf_balance::insert {root master} {
  set inst [$root getInst]
  lassign [$inst getLocation] x y
  insert_buffer -load_pins [sta::find_pin "[$inst getName]/[[$root getMTerm] getName]"] \
    -buffer_cell $master -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name leaf_balance -net_name leaf_balance_net
}

# Chain of at most three buffers whose delays add up nearest to need
proc leaf_balance::plan {need delays} {
  set best {}
  set best_error [expr {abs($need)}]
  set chains {{}}
  for {set length 1} {$length <= 3} {incr length} {
    set longer {}
    foreach chain $chains {
      foreach master [dict keys $delays] {
        set candidate [lsort [concat $chain [list $master]]]
        if {$candidate in $longer} continue
        lappend longer $candidate
        set total [tcl::mathop::+ 0.0 {*}[lmap item $candidate {dict get $delays $item}]]
        if {abs($need - $total) < $best_error} {
          set best $candidate
          set best_error [expr {abs($need - $total)}]
        }
      }
    }
    set chains $longer
  }
  return $best
}

proc leaf_balance::run {} {
  variable buffers
  variable tolerance
  set leaves [leaf_balance::leaves clk]
  set before [leaf_balance::measure $leaves]

  # The target is the latest register leaf. An SRAM leaf later than that
  # stays as it is, rather than delaying every register leaf after it.
  set sram_roots [lmap leaf $::sram_leaves {[lindex $leaf 0] findITerm A}]
  set target [tcl::mathfunc::max {*}[lmap root [dict keys $before] {
    if {$root in $sram_roots} continue
    dict get $before $root
  }]]

  # Buffer delays
  # The leaves that need the most get one buffer each, of a different master,
  # and their gain gives that master's delay.
  set needs [lsort -real -decreasing -index 1 \
    [lmap root [dict keys $before] {list $root [expr {$target - [dict get $before $root]}]}]]
  set samples [lrange $needs 0 [expr {[llength $buffers] - 1}]]
  foreach sample $samples master $buffers {
    leaf_balance::insert [lindex $sample 0] $master
  }
  set measured [leaf_balance::measure $leaves]
  set delays [dict create]
  foreach sample $samples master $buffers {
    set root [lindex $sample 0]
    dict set delays $master [expr {[dict get $measured $root] - [dict get $before $root]}]
  }

  # Chains
  set added [llength $buffers]
  dict for {root arrival} $measured {
    if {$target - $arrival < $tolerance} continue
    foreach master [leaf_balance::plan [expr {$target - $arrival}] $delays] {
      leaf_balance::insert $root $master
      incr added
    }
  }

  set after [leaf_balance::measure $leaves]
  set low [tcl::mathfunc::min {*}[dict values $before]]
  utl::info FLW 950 [format "clock leaves: %d, %d delay buffers, leaf means %.1f to %.1f ps before, %.1f to %.1f ps after, at the slow corner" \
    [dict size $leaves] $added [expr {$low * 1e12}] [expr {$target * 1e12}] \
    [expr {[tcl::mathfunc::min {*}[dict values $after]] * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $after]] * 1e12}]]
}

leaf_balance::run
