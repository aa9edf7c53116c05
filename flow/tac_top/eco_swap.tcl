source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set_propagated_clock [all_clocks]

# SLEW SWAPS
# As in the slice's eco_swap.tcl, of which this is the top's copy: the
# driver of each pin over the slew limit is swapped to SLVT in place, which
# keeps every wire. Path points at the top's ports have no pin object and
# are passed over.
proc slower_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc swap_to_slvt {db_inst} {
  if { $db_inst eq "NULL" } {
    return 0
  }
  set name [[$db_inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] } {
    return 0
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $faster eq "NULL" } {
    return 0
  }
  $db_inst swapMaster $faster
  return 1
}

set slew_before [llength [slower_pins]]
set slew_swapped {}
set original {}
foreach pin [slower_pins] {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if { $net eq "" } continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set db_inst [sta::sta_to_db_inst [$driver instance]]
    set master [$db_inst getMaster]
    if { [swap_to_slvt $db_inst] } {
      lappend slew_swapped $db_inst
      dict set original $db_inst $master
    }
  }
}

# A faster driver shortens the paths behind it, so a swap that leaves a hold
# miss on its own path is taken back.
set hold_paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
set restored 0
foreach path $hold_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { $pin eq "NULL" } continue
    set inst [$pin instance]
    if { $inst eq "NULL" } continue
    set db_inst [sta::sta_to_db_inst $inst]
    if { [dict exists $original $db_inst] } {
      $db_inst swapMaster [dict get $original $db_inst]
      dict unset original $db_inst
      incr restored
    }
  }
}
utl::info FLW 966 "[llength $slew_swapped] drivers swapped to SLVT for slew, $restored taken back for hold,\
  pins over the slew limit $slew_before before, [llength [slower_pins]] after."

# THRESHOLD-VOLTAGE SWAPS
# The reroute in eco.tcl costs a few paths more than its setup margin (run
# clean-5: -8.0 ps on 3 endpoints at SS). The cells on each failing path are
# swapped to SLVT in place, which keeps every wire and the parasitics.
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  if { ![llength $paths] } break
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { $pin eq "NULL" } continue
      set inst [$pin instance]
      if { $inst eq "NULL" } continue
      incr swapped [swap_to_slvt [sta::sta_to_db_inst $inst]]
    }
  }
  if { $swapped == $before } break
}
utl::info FLW 965 "$swapped cells swapped to SLVT, worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
