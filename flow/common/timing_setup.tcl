source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# SLOW CORNER
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TIMING_ODB)
source $::env(LAYER_PARASITICS_FILE)
