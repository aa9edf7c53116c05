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
set touched {}

remove_fillers
global_route -start_incremental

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
# Every net on a cell that is new, resized or moved is routed again
# globally. The detailed router then starts from no wires at all: with the
# other nets' wires kept, it took up every net again over them and stood at
# 745,000 violations in its first pass (run slice-s4e).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq \
         [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 964 "[llength $touched] nets routed again."
global_route -end_incremental
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "ECO left nets unrouted."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# The extraction drops the router's patches, so it follows the database and
# only its parasitics are kept, for the swaps in eco_swap.tcl.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
