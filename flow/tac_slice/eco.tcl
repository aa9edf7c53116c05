source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# EXTRACTION
# The repair after global routing judged slews on estimated wires. Run
# slice-s4 then met 68 pins over the 80 ps limit at SS in sign-off, up to
# 151 ps, on nets that the detailed router took around the SRAM strip, so
# the repair is repeated here on extracted parasitics.
set spef $::env(RESULTS_DIR)/5_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# SLEW REPAIR
# The session has none of the flow's stage settings, so the cells that the
# flow keeps out of repair are set again: without them the first run of this
# stage put HB1xp67 delay cells on long wires (137 ps a stage).
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose

# SETUP REPAIR
# The full reroute below cost run slice-s4f 38 ps of setup against the routed
# block (+0.9 to -37.2 ps at SS), so setup is repaired here with that margin.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

detailed_placement

# REROUTE
# The block is routed again as a whole, from a new global route. With the
# other nets' wires kept, the detailed router took up every net again over
# them and stood at 745,000 violations in its first pass (run slice-s4e), and
# the incremental ECO (runs slice-e7 and slice-e8) left hundreds of M1 and
# M2 spacing markers that it could not clear. Run clean-3 routed the
# changed nets globally over the old routes of the others (global_route
# -start_incremental and -end_incremental); its detailed routing stood at
# three or four M4 markers from its 19th iteration to its 44th, all at the
# corner of one SRAM where its pin channel opens into the logic
# (runs/slice_eco_markers.rst). The new global route spreads every net
# again over the changed cells.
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
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# The router stops after ECO_ROUTE_ITERATIONS: run clean-2's full reroute
# was clean after its 29th iteration, and run clean-3's went on from its
# 19th to its 44th without clearing its last markers. It writes its markers
# every fifth iteration, as the flow's routing stage does.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -drc_report_iter_step 5 -verbose 1 {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_route.sdc
