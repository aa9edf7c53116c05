set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM PAIRS
# The two banks of a component share their write register, so the SRAMs pair
# up by the flop that drives wdata_in[0], looking through buffers. Pairs go
# west to east in name order.
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/wdata_in\[0\]]] \
    -filter "direction == output"]
  while { [get_property [get_cells -of_objects $driver] is_buffer] } {
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  dict lappend banks [get_full_name [get_cells -of_objects $driver]] $inst
}
set pairs {}
dict for {register insts} $banks {
  if { [llength $insts] != 2 } {
    utl::error FLW 921 "[llength $insts] SRAMs share write register $register, expected a pair."
  }
  lappend pairs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
set pairs [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]
if { [llength $pairs] != 3 } {
  utl::error FLW 922 "Found [llength $pairs] SRAM pairs, expected 3."
}

# SRAM STRIP
# The strip spans the core along the south edge. In each pair the west SRAM
# is mirrored, so both pin edges face the channel between them, and the backs
# of neighbouring pairs meet. Every SRAM sits on the site and row grid, at a
# height that also puts its M4 pins on tracks.
set master [[lindex $pairs 0 0] getMaster]
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set sram_sites [expr ([$master getWidth] + $site - 1) / $site]
set core_sites [expr [$core dx] / $site]
set channel_sites [expr ($core_sites - 6 * $sram_sites) / 3]

set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch
set pin [[$master findMTerm "rdata_out\[0\]"] getBBox]
set pin_center [expr ([$pin yMin] + [$pin yMax]) / 2]
set y [$core yMin]
while { ($y + $pin_center - $track_origin) % $track_pitch != 0 } {
  incr y $row_height
}

set x [$core xMin]
foreach pair $pairs {
  lassign $pair west east
  place_macro -macro_name [$west getName] -orientation MY -exact \
    -location [list [expr double($x) / $dbu] [expr double($y) / $dbu]]
  set x [expr $x + ($sram_sites + $channel_sites) * $site]
  place_macro -macro_name [$east getName] -orientation R0 -exact \
    -location [list [expr double($x) / $dbu] [expr double($y) / $dbu]]
  set x [expr $x + $sram_sites * $site]
}
set strip_top [expr double([[[lindex $pairs 0 0] getBBox] yMax]) / $dbu]
utl::info FLW 923 [format "SRAM strip: channels %.3f um, top at %.3f um." \
  [expr double($channel_sites * $site) / $dbu] $strip_top]

# PINS
# Operands come in on the west edge and results leave on the east edge,
# both above the SRAM strip. Control, drain, clock and scan use the north
# edge, with the clock at its middle.
set die [$block getDieArea]
set die_height [expr double([$die dy]) / $dbu]

set west_pins [get_ports {acc_valid acc_first acc_bank acc_index* acc_data*}]
set east_pins [get_ports {out_valid out_residue*}]
set north_pins [get_ports {rst acc_read_kill acc_write_kill drain_* scan_*}]

set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_pitch
set clock_x [expr $track_origin + round((double([$die dx]) / 2 - $track_origin) / $track_pitch) * $track_pitch]
place_pin -pin_name clk -layer M5 -location [list [expr double($clock_x) / $dbu] $die_height] \
  -pin_size {0.024 0.6} -force_to_die_boundary
set_io_pin_constraint -pin_names $west_pins -region "left:$strip_top-$die_height"
set_io_pin_constraint -pin_names $east_pins -region "right:$strip_top-$die_height"
set_io_pin_constraint -pin_names $north_pins -region "top:*"
