source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_route.odb 5_4_eco_route.sdc

# FINISHING THE ECO
# Fill, supply connections, the database and its extraction, in a session
# of its own after the reroute in eco.tcl. The extraction drops the router's
# patches, so it follows the database and only its parasitics are kept, for
# the swaps in eco_swap.tcl.
#
# The markers that the reroute leaves are counted from its report and left
# to sign-off's DRC. They are not routed again here: in this version of the
# detailed router, routing even one net again in a new session over the
# others' wires gave hundreds of M1 and M2 spacing markers on wires it was
# not given (runs/slice_eco_markers.rst).
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if { ![file exists $report] } {
  error "No marker report $report from the ECO's reroute."
}
set markers 0
set input [open $report]
while { [gets $input line] >= 0 } {
  if { [regexp {^violation type: } $line] } {
    incr markers
  } elseif { ![regexp {^\s+(srcs: |bbox = \()} $line] && [string trim $line] ne "" } {
    error "Unparsed line in $report: $line"
  }
}
close $input
if { $markers } {
  utl::warn FLW 975 "The ECO's reroute leaves $markers markers ([file tail $report])."
} else {
  utl::info FLW 975 "The ECO's reroute leaves no marker."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "The ECO left nets unrouted."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
