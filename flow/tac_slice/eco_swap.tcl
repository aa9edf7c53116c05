source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set_propagated_clock [all_clocks]

# THRESHOLD-VOLTAGE SWAPS
# The reroute in eco.tcl still costs a few paths more than its setup margin
# (run slice-s5a: -7.2 ps on one endpoint). The cells on each failing path
# are swapped to SLVT in place. The variants share their layout but for the
# implant, so every wire stays as routed and the parasitics still hold.
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  if { ![llength $paths] } break
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if { $inst eq "NULL" } continue
      set db_inst [sta::sta_to_db_inst $inst]
      set name [[$db_inst getMaster] getName]
      if { ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] } continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if { $faster eq "NULL" } continue
      $db_inst swapMaster $faster
      incr swapped
    }
  }
  if { $swapped == $before } break
}
utl::info FLW 965 "$swapped cells swapped to SLVT, worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
