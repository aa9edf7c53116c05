include = ["signoff/tac_top.limits.toml", "signoff/tac_top.bumps.toml"]
design = "designs/tac_top.json"

[files]
synth = "build/tac_top/results/asap7/tac_top/base/1_2_yosys.v"
odb = "build/tac_top/results/asap7/tac_top/base/6_final.odb"
gds = "build/tac_top/results/asap7/tac_top/base/6_final.gds"

# PORT BUDGETS
# OpenSTA times the data inputs of the scan registers with scan_en high, so shift mode keeps the functional
# budgets on the functional ports.
[[timing.port]]
name = ["op_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["pt_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["pt_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["ks_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.230]
output_ns = [0.0, 0.230]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# WEST COLUMN
[[timing.offset]]
name = ["operand_in/beat*", "pass_through/west_data*", "pass_through/west_valid*"]
reason = "the input registers of the operand and pass-through buses are clocked through their own gate copies, unpadded, ahead of the mean clock arrival, because their minimum input delay of 0 ps from that mean, behind a 500 ps tree with the long-life derates, otherwise misses hold by 126 ps at SS; the east column is padded to the mean of all registers (floorplan note, section West column)"

[[mode]]
name = "func"
sdc = ["constraints/tac_top_func.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/tac_top_func_aged.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tac_top_shift.sdc"]

[[macro]]
name = "tac_slice"
lef = "build/tac_top/slice/tac_slice.lef"
gds = "build/tac_slice/results/asap7/tac_slice/base/6_final.gds"
lib = { slow = "build/tac_top/slice/tac_slice_slow.lib", typical = "build/tac_top/slice/tac_slice_typical.lib", fast = "build/tac_top/slice/tac_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# RESERVED BITS
[[allow]]
what = "constant_output"
names = ["ks_data[38]", "ks_data[39]", "ks_data[40]", "ks_data[41]", "ks_data[42]", "ks_data[43]", "ks_data[44]", "ks_data[45]", "ks_data[46]", "ks_data[47]", "ks_data[48]", "ks_data[49]", "ks_data[50]", "ks_data[51]", "ks_data[52]", "ks_data[53]", "ks_data[54]", "ks_data[55]", "ks_data[56]", "ks_data[57]", "ks_data[58]", "ks_data[59]", "ks_data[60]", "ks_data[61]", "ks_data[62]", "ks_data[63]"]
reason = "bits 63:38 of a key-switch request are reserved and driven low (interface note, section Key-switch request)"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "func_aged"]
reason = "asserted asynchronously by the cluster, each reset reaches only its reset synchronizers outside test mode, and shift mode holds both off"

# RING HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["ring_node/write_request*", "ring_node/snapshot_request*", "ring_bridge/write_acknowledge*", "ring_bridge/snapshot_acknowledge*", "configuration/configuration_clear*"]
gated_by = ["configuration/configuration_clear*", "ring_node/clear_sync*"]
reason = "request and acknowledge of the four-phase handshakes between ring_clk and clk, and the configuration clear of both resets into the ring node, each through a two-stage synchronizer; the clear of both resets empties the handshakes' synchronizers, synchronous to each one's own clock (configuration_clear in clk, its synchronized copy in ring_clk)"

[[crossing]]
scheme = "qualified"
from = ["ring_node/write_kind*", "ring_node/write_value*", "ring_node/write_q*", "ring_node/write_mu*", "ring_bridge/snapshot[*"]
reason = "held steady from before the request rises until it is acknowledged, and taken only once the synchronized request is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and chained after global placement"

# GATE CHECKS
# The design's bench stays at the ports. This one runs the same cases and times from the ports the clock gates of
# the slices, the west column and the pass-through, which no output shows.
[[extra_bench]]
top = "tac_top_gate_tb"
files = ["tb/tac_tb.sv", "tb/tac_slice_path.sv", "tb/tac_top_gate_tb.sv"]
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

# STAGE-COUNT ASSERTIONS
# Each patch adds one register stage that the ports alone would show only as
# a shifted total; the RTL assertions on the internal stage counts must fire.
[[fault]]
patch = "tests/faults/slice_extra_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_extra_stage.patch"
fails = "bench"
