{
  "top": "recombiner_tile",
  "files": [
    "rtl/recombiner_clock_gate.v",
    "rtl/recombiner_tile.v",
    "rtl/recombiner_tile_adder_tree.v",
    "rtl/recombiner_tile_coefficients.v",
    "rtl/recombiner_tile_control.v",
    "rtl/recombiner_tile_history.v",
    "rtl/recombiner_tile_mac.v",
    "rtl/recombiner_tile_multiplier.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "recombiner_tb",
    "files": [
      "rtl/recombiner.v",
      "rtl/recombiner_ahb_slave.v",
      "rtl/recombiner_broadcast.v",
      "rtl/recombiner_coef_store.v",
      "rtl/recombiner_collect.v",
      "rtl/recombiner_control.v",
      "rtl/recombiner_deskew_lane.v",
      "rtl/recombiner_handshake_answer.v",
      "rtl/recombiner_handshake_request.v",
      "rtl/recombiner_issue.v",
      "rtl/recombiner_memory_port.v",
      "rtl/recombiner_output_buffer.v",
      "rtl/recombiner_reset_sync.v",
      "rtl/recombiner_reset_tree.v",
      "rtl/recombiner_set_loader.v",
      "rtl/recombiner_settings.v",
      "rtl/recombiner_sram_256x128.v",
      "rtl/recombiner_sram_256x32.v",
      "rtl/recombiner_sram_256x64.v",
      "rtl/recombiner_sync.v",
      "tb/recombiner_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.u_tile_0",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=powerup",
      "+test=stalls",
      "+test=bubbles",
      "+test=switch",
      "+test=deskew",
      "+test=segments",
      "+test=saturation",
      "+test=ahb",
      "+test=core_reset",
      "+test=ahb_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/recombiner_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/recombiner_tile/config.mk",
    "sdc": [
      "constraints/recombiner_tile.func.sdc"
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
