# Drivers whose nets the loaded parasitics leave out, as a dict from driver
# to "full" or "partial". An error means OpenSTA printed no annotation report.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -report_unannotated} message]
  set annotation [sta::redirect_string_end]
  if { $failed } {
    error $message
  }
  set section ""
  set unannotated {}
  foreach line [split $annotation \n] {
    if { [regexp {^Found \d+ unannotated drivers} $line] } {
      set section full
    } elseif { [regexp {^Found \d+ partially unannotated drivers} $line] } {
      set section partial
    } elseif { $section ne "" && [regexp {^ (\S.*)$} $line -> driver] } {
      dict set unannotated $driver $section
    }
  }
  if { $section ne "partial" } {
    error "no annotation report"
  }
  return $unannotated
}
