source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# The port budgets count from the mean clock arrival, so the constraints are
# read again with the tree in place, as in the tree stage.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR AFTER GLOBAL ROUTING
# The tree's non-default rules come off first. With them, an incremental
# reroute of a clock net of the configuration table stopped the flow with
# GRT-0183 in run top-r2. Detailed routing then takes the clock nets at the
# default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 991 "Non-default rules cleared on $cleared nets."

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The repair runs on the first routes and the whole design is routed again
# after it. Rerouting each change incrementally stopped with GRT-0228 (an
# edge usage of 65535) in run top-s6d.
# The repair works to TOP_ROUTE_SETUP_MARGIN ps of setup slack. With none,
# it stopped at -10.8 ps on the global routes of trial top-t6, and sign-off
# on the routed top of run clean-2 read the long paths 60 to 70 ps worse than
# the global routes (the limb table read -12.5 ps, then -83.1 ps). With
# 30 ps it took the same routes to -2.4 ps after rerouting, with hold met at
# FF with aged clock cells, in 50 s.
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_ROUTE_SETUP_MARGIN)
repair_timing_helper
detailed_placement
source $::env(TAC_ROOT)/flow/tac_top/crossing.tcl
assign_crossing_rule
set resistance_aware {}
append_env_var resistance_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt {*}$resistance_aware
clear_crossing_rule
block_alternate_tracks

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
