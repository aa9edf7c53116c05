source [file join [file dirname [info script]] timing_setup.tcl]
if { [info exists ::env(CLOCK_WIRES_TCL)] } {
  source $::env(CLOCK_WIRES_TCL)
}
if { [info exists ::env(TIMING_SPEF)] } {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# TREE
# At the top, the insertion to the slices' registers adds the tree inside each
# slice, which only the slice's Liberty view knows.
if { [info exists ::env(SLICE_SLOW_LIB)] } {
  source $::env(TAC_ROOT)/flow/tac_top/clock_report.tcl
  report_insertion
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# REGISTER ARRIVALS
# Insertion delay at every register and SRAM clock pin, midway between early
# and late, as the port budgets take it.
set registers {}
set srams {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    lappend srams [format "  %s %.1f ps" [get_full_name $pin] $time]
  } else {
    lappend registers $time
  }
}
set registers [lsort -real $registers]
puts [format "register clock pins: %d, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
  [llength $registers] [lindex $registers 0] [lindex $registers end] \
  [expr ([tcl::mathop::+ {*}$registers]) / [llength $registers]] \
  [expr [lindex $registers end] - [lindex $registers 0]]]
puts "SRAM clock pins:"
puts [join $srams \n]

# CLOCK PIN SLEWS
# Every input on a clock net: register and SRAM clock pins, clock gates and
# tree buffers.
set slews {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if { [lindex $entry 0] > $::grade(clock_transition) } {
    incr over
  }
}
puts [format "clock pin slews: %d pins, worst %.1f ps, %d over %s ps" \
  [llength $slews] [lindex $slews 0 0] $over $::grade(clock_transition)]
foreach entry [lrange $slews 0 9] {
  puts [format "  %.1f ps %s" {*}$entry]
}

# SUMMARY
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
