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

# TEST CONTROLS
# scan_en and test_mode are held at 0 in functional use and change only for test, whose clocks run at 10 ns, so
# their paths get eleven cycles of clk (9,999 ps) for setup rather than one.
set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
# Their hold check stays at the launching edge.
set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]

# INTERFACES
# The tester takes a quarter of the period on each side of the scan ports.
set scan_budget 230
source $root/constraints/tac_top_interfaces.sdc

# HOLD MARGIN AT THE EAST AND SCAN INPUTS
# The flow alone takes these inputs' hold 20 ps earlier than sign-off does. In
# run clean-2 the flow met hold on its global routes, and sign-off at FF with
# aged clock cells found them short on the routed parasitics (ks_ready
# -25.4 ps, scan_in[11] -15.3 ps, res_credit -5.0 ps): their registers are
# clocked up to 55 ps after the reference register of the input budgets.
set_input_delay -min -20 {*}$outside [get_ports {ks_ready res_credit}]
set_input_delay -min -20 {*}$outside $scan_in_clk
