source build/grade/grade_setup.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift, in which every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
grade_derate shift

# INTERFACES
# The top's scan ports give the tester a quarter of the period, and the slice adds the top's wire to it.
set scan_budget 3000
source constraints/tac_slice_interfaces.sdc
