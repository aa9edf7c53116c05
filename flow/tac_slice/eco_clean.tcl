source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design 5_4_eco_route.odb 5_4_eco_route.sdc
set block [ord::get_db_block]

# CLEANUP
# The full reroute in eco.tcl ends after ECO_ROUTE_ITERATIONS. The markers
# that it leaves are routed again net by net (eco_route.tcl).
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if { ![file exists $report] } {
  error "No marker report $report from the ECO's reroute."
}
set markers [clean_markers $block $report 5_4_eco]
if { [llength $markers] } {
  utl::warn FLW 975 "The ECO's routing leaves [llength $markers] markers."
}
eco_finish 5_4_eco
