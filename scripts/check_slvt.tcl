read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT)

# COUNT
# Standard cells are the instances of CORE, CORE_TIEHIGH and CORE_TIELOW
# masters: logic, flops, buffers, clock gates and ties. Taps, fill and decap
# (CORE_WELLTAP, CORE_SPACER) and macros are left out. The kit marks SLVT by
# the suffix _SL of the cell name.
set cells 0
set slvt 0
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    dict incr skipped $type
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}

set skipped_text [join [lmap {type count} $skipped {expr {"$count $type"}}] {, }]
if { $cells == 0 } {
  puts "slvt: FAIL, [$block getName] has no standard cells in $::env(SLVT_ODB)"
  exit 1
}
set share [expr { 100.0 * $slvt / $cells }]
puts [format "%s: %d of %d standard cells are SLVT (%.2f%%, limit %s%%), not counted: %s" \
  [$block getName] $slvt $cells $share $limit $skipped_text]
if { $share > $limit } {
  puts "slvt: FAIL"
  exit 1
}
puts "slvt: pass"
