kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_aged"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "func_aged"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["op_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func", "func_aged"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["res_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["ks_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "throughput_per_slice"
value = "bench_coefficients_per_cycle / bench_slices"
min = 1.0

# Outline at RTL freeze: six slices at 52% utilization, 12 um channels, the spine and the port columns, 2:1
[[goal]]
figure = "die_area_um2"
max = 120000
