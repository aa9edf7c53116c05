set root [expr {[info exists ::env(TAC_ROOT)] ? $::env(TAC_ROOT) : "."}]
source $root/build/grade/grade_setup.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en is left free, so that the flow also repairs the shift paths.
grade_derate flow

# SCAN ENABLE
# scan_en is held at 0 in functional use and changes only in shift mode, whose clock runs at 10 ns, so its paths
# get eleven cycles of clk (9,999 ps) for setup rather than one.
set_multicycle_path -setup 11 -from [get_ports scan_en]
# Its hold check stays at the launching edge.
set_multicycle_path -hold 10 -from [get_ports scan_en]

# INTERFACES
# The top's scan ports give the tester a quarter of the period, and the slice adds the top's wire to it.
set scan_budget 500
source $root/constraints/tac_slice_interfaces.sdc
