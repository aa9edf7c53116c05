source build/grade/grade_setup.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional use at end of life, with scan shift off. The derates age the clock cells at the fast corner too,
# where they delay the capture clock of every hold check.
set_case_analysis 0 [get_ports scan_en]
grade_derate func_aged

# INTERFACES
# The top's scan ports give the tester a quarter of the period, and the slice adds the top's wire to it.
set scan_budget 500
source constraints/tac_slice_interfaces.sdc
