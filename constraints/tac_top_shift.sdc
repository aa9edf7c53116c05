source build/grade/grade_setup.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift in test mode. The tester holds both resets off while shifting, because test mode passes them
# straight to the internal resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
grade_derate shift

# INTERFACES
# The tester takes a quarter of the period on each side of the scan ports.
set scan_budget 2500
source constraints/tac_top_interfaces.sdc
