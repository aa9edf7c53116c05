source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# SLOW CORNER
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(TIMING_ODB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# TREE
source $::env(TAC_ROOT)/flow/tac_top/clock_report.tcl
report_insertion
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# CLOCK SLEW
# Every pin on a clock net against the grade's clock limit.
set worst 0
set over 0
set pins 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::grade(clock_transition)} { incr over }
        incr pins
    }
}
puts [format "clock pins: %d, over %.0f ps: %d, worst %.1f ps" $pins $::grade(clock_transition) $over $worst]

# SUMMARY
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
