kind = "block"
kit = "asap7"
cells = 60000

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_aged"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Outline at RTL freeze: the slice's placed cell and SRAM area at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 14600
