include = "signoff/tac_slice.limits.toml"
design = "designs/tac_slice.json"

[files]
synth = "build/tac_slice/results/asap7/tac_slice/base/1_2_yosys.v"
odb = "build/tac_slice/results/asap7/tac_slice/base/6_final.odb"
gds = "build/tac_slice/results/asap7/tac_slice/base/6_final.gds"

# PORT BUDGETS
# The slice's own, derived from the top floorplan in the constraints note.
[[timing.port]]
name = ["acc_valid", "acc_first", "acc_bank", "acc_index*", "acc_data*"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["rst", "acc_read_kill", "acc_write_kill", "drain_*"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["out_valid", "out_residue*"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/tac_slice_func.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/tac_slice_func_aged.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tac_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and chained after global placement"

# ENABLE CHECKS
# The bench of the design stays at the top's ports. This one runs the same cases with checks on the slices'
# clock gates and SRAM enables, which no output shows.
[[extra_bench]]
top = "tac_enable_tb"
files = [
  "rtl/tac_reset_sync.v",
  "rtl/tac_sync.v",
  "rtl/tac_config.v",
  "rtl/tac_beat_decode.v",
  "rtl/tac_group_seq.v",
  "rtl/tac_ks_queue.v",
  "rtl/tac_operand_in.v",
  "rtl/tac_pass_through.v",
  "rtl/tac_result_out.v",
  "rtl/tac_ring_bridge.v",
  "rtl/tac_ring_node.v",
  "rtl/tac_scale_tracker.v",
  "rtl/tac_top.v",
  "tb/tac_tb.sv",
  "tb/tac_slice_path.sv",
  "tb/tac_enable_tb.sv"
]
plusargs = [
  "+case=workload",
  "+case=groups",
  "+case=queue",
  "+case=overrun",
  "+case=credits",
  "+case=limbs",
  "+case=clk_reset",
  "+case=ring_reset",
  "+case=ring_keep",
  "+case=reset_sweep",
  "+case=crossings"
]
