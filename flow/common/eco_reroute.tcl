# ECO REROUTE
# Sourced by the top's eco.tcl after its repair on the routed block's
# extraction. It expects $block and the dict $placed (each cell's master,
# location and orientation before the repair), routes the block globally
# and writes 5_4_eco_grt.odb and .sdc, which flow/tac_top/eco_route.tcl
# routes in detail. Where the sourcing script defines the proc
# eco_after_global_route, it runs after the global router. The slice's
# eco.tcl holds the same steps
# inline: moving them here would change that stage's inputs and route the
# slice again.
#
# The block is routed again as a whole, from a new global route. These are
# the slice's runs. With the other nets' wires kept, the detailed router
# took up every net again over them and stood at 745,000 violations in its
# first pass (run slice-s4e), and the incremental ECO (runs slice-e7 and
# slice-e8) left hundreds of M1 and M2 spacing markers that it could not
# clear. Run clean-3 routed the changed nets globally over the old routes of
# the others (global_route -start_incremental and -end_incremental); its
# detailed routing stood at three or four M4 markers from its 19th iteration
# to its 44th, all at the corner of one SRAM where its pin channel opens into
# the logic (runs/slice_eco_markers.rst). The new global route spreads every
# net again over the changed cells.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] || [dict get $placed $name] ne \
         [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    incr changed
  }
}
utl::info FLW 964 "$changed cells new, resized or moved; the block is routed again."
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
set resistance_aware {}
append_env_var resistance_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
global_route {*}$::env(GLOBAL_ROUTE_ARGS) {*}$resistance_aware -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
if { [llength [info procs eco_after_global_route]] } {
  eco_after_global_route
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
