source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival, so the constraints are
# read again with the tree in place, as in the tree stage and route.tcl.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)

# EXTRACTION
# The repair on the global routes (route.tcl) works to
# TOP_ROUTE_SETUP_MARGIN, and sign-off on the routed top of run clean-4 still
# read its long paths up to 92 ps worse than those routes: the detailed
# router lays some long nets of the spine with 30 to 50% more capacitance
# than their global routes (beat[675] into the sequencer copies: +18.3 ps on
# the global routes, -73.5 ps routed). Timing is therefore repaired once
# more on the routed top's own extraction.
set spef $::env(RESULTS_DIR)/5_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# The repair's cell swaps stopped the first run of this stage with a
# segmentation fault in the global router's update of a changed net
# (grt::GlobalRouter::addDirtyNet, under odb::dbInst::swapMaster). The
# wires and guides go before the repair, since the reroute below lays every
# net anew anyway; the timer keeps the extracted parasitics.
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}

# SLEW REPAIR
# The cells that the flow keeps out of repair are set again, as in
# route.tcl. The nets that cross a slice are held, since their repeaters can
# stand only in the channels on either side (runs/top_seventh_route.rst).
# The rest are repaired on the routed top's extraction: the detailed router
# lays some of them longer than their global routes, and on run clean-7's
# final database this repair took the pins over 80 ps at SS in the flow's
# view from 2,363 to 1,444 (391 buffers on 342 nets), setup unchanged.
source $::env(TAC_ROOT)/flow/tac_top/crossing.tcl
set_dont_use $::env(DONT_USE_CELLS)

# A net that the repair makes has no extracted parasitics, and the timer
# takes it as a wire of no length: in run clean-8 this repair left BUFx2
# cells up to 90 um from their loads, and 580 pins on its new nets read over
# 80 ps at SS after the reroute. The placement estimate goes in first and the
# extraction is read over it, so that every net the repairs make or change
# is estimated and the others keep their extracted parasitics.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set crossing [get_nets [crossing_nets]]
set_dont_touch $crossing
repair_design -verbose
unset_dont_touch $crossing

# SETUP AND HOLD REPAIR
# The reroute below moves setup again, by up to ECO_SETUP_MARGIN ps in the
# slice's ECO, so setup is repaired to that margin; hold to the flow's own.
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min

# The flow's fast corner read this view within 1 ps of sign-off's fast
# corner with aged clock cells on the paths that repair_timing left (run
# clean-7), so the short branches are mended to a smaller margin.
source $::env(TAC_ROOT)/flow/tac_top/hold_branch.tcl
mend_hold $::env(ECO_HOLD_BRANCH_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_BRANCH_CELLS)
report_worst_slack -max
report_worst_slack -min

detailed_placement

# REROUTE
# The crossing nets, the repair's new ones too, are routed as in route.tcl
# (crossing.tcl).
remove_track_blockages
assign_crossing_rule
proc eco_after_global_route {} {
  clear_crossing_rule
  block_alternate_tracks
}
# The top is routed again as a whole from a new global route
# (flow/common/eco_reroute.tcl).
source $::env(TAC_ROOT)/flow/common/eco_reroute.tcl
