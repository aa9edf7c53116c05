read_db $::env(IMAGE_ODB)

# The display controls need the GUI, so the supply straps are taken out of
# this session instead to leave the cells in view. The database is not written.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}]
save_image -resolution $resolution $::env(IMAGE)
