# PORT ELECTRICALS
set_driving_cell -lib_cell $::grade(driver) -pin $::grade(driver_pin) [all_inputs]
set_load $::grade(load) [all_outputs]
set_max_transition $::grade(data_transition) [current_design]
set_max_transition -clock_path $::grade(clock_transition) [all_clocks]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# OPERAND STREAM
set_input_delay -max 365 {*}$outside [get_ports {op_valid op_data*}]
set_input_delay -min 0 {*}$outside [get_ports {op_valid op_data*}]

# PASS-THROUGH
set_input_delay -max 410 {*}$outside [get_ports pt_in_*]
set_input_delay -min 0 {*}$outside [get_ports pt_in_*]
set_output_delay -max 410 {*}$outside [get_ports pt_out_*]
set_output_delay -min 0 {*}$outside [get_ports pt_out_*]

# RESULT STREAM
set_output_delay -max 455 {*}$outside [get_ports {res_valid res_data*}]
set_output_delay -min 0 {*}$outside [get_ports {res_valid res_data*}]
set_input_delay -max 455 {*}$outside [get_ports res_credit]
set_input_delay -min 0 {*}$outside [get_ports res_credit]

# KEY-SWITCH REQUESTS
set_output_delay -max 500 {*}$outside [get_ports {ks_valid ks_data*}]
set_output_delay -min 0 {*}$outside [get_ports {ks_valid ks_data*}]
set_input_delay -max 500 {*}$outside [get_ports ks_ready]
set_input_delay -min 0 {*}$outside [get_ports ks_ready]

# REGISTER RING
set_input_delay -max 2000 {*}$ring_outside [get_ports ring_in_*]
set_input_delay -min 0 {*}$ring_outside [get_ports ring_in_*]
set_output_delay -max 2000 {*}$ring_outside [get_ports ring_out_*]
set_output_delay -min 0 {*}$ring_outside [get_ports ring_out_*]

# RESETS
# Both resets are asserted asynchronously and, outside test mode, reach only the asynchronous stages of their
# synchronizers, which retime the release. Their delay is bounded to one clk period, and removal is left to the
# synchronizers. The input delays only give each reset the clock of its own domain, and the bound holds the path.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# TEST
set_input_delay -max $scan_budget {*}$outside [get_ports {scan_en test_mode}]
set_input_delay -min 0 {*}$outside [get_ports {scan_en test_mode}]

# The last chain is the ring node's and shifts on ring_clk.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend scan_in_clk [get_ports "scan_in\[$chain\]"]
    lappend scan_out_clk [get_ports "scan_out\[$chain\]"]
}
set_input_delay -max $scan_budget {*}$outside $scan_in_clk
set_input_delay -min 0 {*}$outside $scan_in_clk
set_output_delay -max $scan_budget {*}$outside $scan_out_clk
set_output_delay -min 0 {*}$outside $scan_out_clk
set_input_delay -max $scan_budget {*}$ring_outside [get_ports "scan_in\[$ring_chain\]"]
set_input_delay -min 0 {*}$ring_outside [get_ports "scan_in\[$ring_chain\]"]
set_output_delay -max $scan_budget {*}$ring_outside [get_ports "scan_out\[$ring_chain\]"]
set_output_delay -min 0 {*}$ring_outside [get_ports "scan_out\[$ring_chain\]"]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every path between their registers ends on a two-stage synchronizer, or on data
# that the handshake holds steady until its request has passed the synchronizer. The delay is bounded to one clk
# period, and hold, which has no meaning between unrelated clocks, is not checked. The bound starts at the
# registers, because scan_en and test_mode, the only ports that reach both domains, are static test controls, whose
# paths into the ring_clk domain are timed from clk as ordinary paths.
set_max_delay -ignore_clock_latency 909 -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 909 -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
