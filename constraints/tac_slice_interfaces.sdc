# PORT ELECTRICALS
set_driving_cell -lib_cell $::grade(driver) -pin $::grade(driver_pin) [all_inputs]
set_load $::grade(load) [all_outputs]
set_max_transition $::grade(data_transition) [current_design]
set_max_transition -clock_path $::grade(clock_transition) [all_clocks]

# PORT BUDGETS
# Each budget covers the top's launching or capturing register, its repeated M6 wire to the farthest slice and
# 50 ps of skew between top and slice (Towhee-TAC constraints, section Slice port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST EDGE
set_input_delay -max 430 {*}$outside [get_ports {acc_valid acc_first acc_bank acc_index* acc_data*}]
set_input_delay -min 0 {*}$outside [get_ports {acc_valid acc_first acc_bank acc_index* acc_data*}]

# NORTH EDGE
set_input_delay -max 320 {*}$outside [get_ports {rst acc_read_kill acc_write_kill drain_*}]
set_input_delay -min 0 {*}$outside [get_ports {rst acc_read_kill acc_write_kill drain_*}]

# EAST EDGE
set_output_delay -max 400 {*}$outside [get_ports {out_valid out_residue*}]
set_output_delay -min 0 {*}$outside [get_ports {out_valid out_residue*}]

# TEST
set_input_delay -max $scan_budget {*}$outside [get_ports {scan_en scan_in*}]
set_input_delay -min 0 {*}$outside [get_ports {scan_en scan_in*}]
set_output_delay -max $scan_budget {*}$outside [get_ports scan_out*]
set_output_delay -min 0 {*}$outside [get_ports scan_out*]
