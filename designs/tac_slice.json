{
  "top": "tac_slice",
  "files": [
    "rtl/tac_clock_gate.v",
    "rtl/tac_csa_tree.v",
    "rtl/tac_sram_1r1w_128x64.v",
    "rtl/tac_mul_pipe.v",
    "rtl/tac_karatsuba_mul.v",
    "rtl/tac_barrett.v",
    "rtl/tac_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tac_tb",
    "files": [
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
      "tb/tac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.slice[0].slice_unit",
    "plusargs": [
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
    ],
    "seconds": 6
  },
  "spec": "doc/plan.rst",
  "model": "model/tac_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tac_slice/config.mk",
    "sdc": [
      "constraints/tac_slice.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
