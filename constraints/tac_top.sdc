set root [expr {[info exists ::env(TAC_ROOT)] ? $::env(TAC_ROOT) : "."}]
source $root/build/grade/grade_setup.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en and test_mode are left free, so that the flow also repairs the shift paths and the reset bypass.
grade_derate flow

# INTERFACES
# The tester takes a quarter of the period on each side of the scan ports.
set scan_budget 230
source $root/constraints/tac_top_interfaces.sdc
