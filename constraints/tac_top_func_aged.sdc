source build/grade/grade_setup.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional use at end of life, with scan shift and the reset bypass of test mode off. The derates age the
# clock cells at the fast corner too, where they delay the capture clock of every hold check.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
grade_derate func_aged

# INTERFACES
# The tester takes a quarter of the period on each side of the scan ports.
set scan_budget 230
source constraints/tac_top_interfaces.sdc
