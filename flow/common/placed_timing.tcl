source [file join [file dirname [info script]] timing_setup.tcl]
read_sdc $::env(TIMING_SDC)

# PLACED ESTIMATE
estimate_parasitics -placement

# SUMMARY
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS
set cells [get_cells -hierarchical *]
set total 0
set counts {}
foreach cell $cells {
  set name [get_property $cell ref_name]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr total
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  dict incr counts [expr {[regexp {_ASAP7_75t_} $name] ? $vt : $name}]
}
puts "cells: $total"
dict for {kind count} $counts {
  puts [format "  %-20s %6d  %5.1f%%" $kind $count [expr 100.0 * $count / $total]]
}
puts "flops: [llength [get_cells -hierarchical -filter {ref_name =~ SDFH*}]]"
puts "clock gates: [llength [get_cells -hierarchical -filter {ref_name =~ ICG*}]]"

# WORST PATHS
# One path for each of the twenty worst endpoints, then the worst in full.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 1
