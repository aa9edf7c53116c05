set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the SRAM, fed from the
# net of the free clock tree whose arrival brings the pin nearest its target.
# A clock pin loads 25 fF, as much as fifty register clock pins, so it is not
# hung on a leaf directly. The write clock is timed with the registers, so
# that the write data meets the SRAM's setup and 50 ps hold. The read clock
# runs 150 ps ahead of them, which the read data to the accumulate registers
# needs. Nets behind a clock gate are not taken, since the SRAMs run free.
set tree {}
set nets [list [$block findNet [lindex $::sram_clock_pins 0 2]]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  lappend tree $net
  foreach iterm [$net getITerms] {
    set cell [get_cells [[$iterm getInst] getName]]
    if { [$iterm isInputSignal] && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      set output [[[$iterm getInst] getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend nets $output
      }
    }
  }
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_arrival [expr [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set reach [expr 40 * $dbu]

proc arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The tree net within reach whose arrival, plus the buffer stage, comes
# nearest the target.
proc source_net { tree iterm target stage reach } {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $tree {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr abs($x - $pin_x) + abs($y - $pin_y)]
    set error [expr abs([arrival $driver] + $stage - $target) + ($distance > $reach ? 1000 : 0)]
    if { $best == "" || $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# The buffer stage is first taken as 30 ps, then measured and the source
# chosen again.
set buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set target [expr {$pin_name == "rclk" ? $register_arrival - 150 : $register_arrival}]
  set index [llength $buffers]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  lassign [$iterm getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [source_net $tree $iterm $target 30.0 $reach]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend buffers [list $buffer $iterm $target]
}
detailed_placement
estimate_parasitics -placement

foreach entry $buffers {
  lassign $entry buffer iterm target
  set input [$buffer findITerm A]
  set stage [expr [arrival $iterm] - [arrival [[$input getNet] getFirstOutput]]]
  $input disconnect
  $input connect [source_net $tree $iterm $target $stage $reach]
  estimate_parasitics -placement
  utl::info FLW 932 [format "%s/%s from %s, target %.0f ps, %.0f ps." [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$input getNet] getName] $target [arrival $iterm]]
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree stands. The SDC is therefore read again here,
# and timing is repaired after it rather than inside the tree step.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
