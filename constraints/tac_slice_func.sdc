source build/grade/grade_setup.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional use, with scan shift off.
set_case_analysis 0 [get_ports scan_en]
grade_derate func

# INTERFACES
# The top's scan ports give the tester a quarter of the period, and the slice adds the top's wire to it.
set scan_budget 500
source constraints/tac_slice_interfaces.sdc
