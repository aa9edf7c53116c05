source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc

# DETAILED ROUTING
# The ECO's detailed routing runs in a session of its own. In the ECO's
# session, the design that pin access had loaded for the global router still
# held the crossing rule (crossing.tcl), and the router took 33 minutes for
# the first 30% of its first pass (run clean-7's second attempt; run
# clean-6: 90% in 15 minutes).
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
source $::env(TAC_ROOT)/flow/tac_top/crossing.tcl
remove_track_blockages
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_route.sdc
