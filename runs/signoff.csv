name,figure,value
tac_slice,bench_coefficients_per_cycle,6
tac_slice,bench_cycles,6967
tac_slice,bench_slices,6
tac_slice,cell_area_um2,6303.39
tac_slice,core_area_um2,13950.1
tac_slice,die_area_um2,14472.7
tac_slice,excepted_endpoints,0
tac_slice,exceptions,3
tac_slice,hold_slack_ns,0.004869
tac_slice,period_ns,0.909
tac_slice,power_mw,74.384
tac_slice,setup_slack_ns,0.002414
tac_slice,synth_cells,35189
tac_slice,timed_endpoints,25944
tac_slice,wire_length_um,216255
tac_top,bench_coefficients_per_cycle,6
tac_top,bench_cycles,6967
tac_top,bench_slices,6
tac_top,cell_area_um2,6650.75
tac_top,core_area_um2,117469
tac_top,die_area_um2,119045
tac_top,excepted_endpoints,13274
tac_top,exceptions,13
tac_top,hold_slack_ns,0.013282
tac_top,max_delays_ns,0.909
tac_top,period_ns,0.909
tac_top,power_mw,466.644
tac_top,setup_slack_ns,0.004224
tac_top,synth_cells,19040
tac_top,throughput_per_slice,1
tac_top,timed_endpoints,48581
tac_top,wire_length_um,707199
