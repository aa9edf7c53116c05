source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The slice tree runs on M4
# and M5, so the tree builder and every later estimate take M5's own values.
set_wire_rc -clock -layer M5
