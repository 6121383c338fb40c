{
  "top": "recombiner",
  "files": [
    "rtl/recombiner_sync.v",
    "rtl/recombiner_reset_sync.v",
    "rtl/recombiner_clock_gate.v",
    "rtl/recombiner_sram_256x32.v",
    "rtl/recombiner_sram_256x64.v",
    "rtl/recombiner_sram_256x128.v",
    "rtl/recombiner_tile.v",
    "rtl/recombiner_tile_adder_tree.v",
    "rtl/recombiner_tile_coefficients.v",
    "rtl/recombiner_tile_control.v",
    "rtl/recombiner_tile_history.v",
    "rtl/recombiner_tile_mac.v",
    "rtl/recombiner_tile_multiplier.v",
    "rtl/recombiner_handshake_request.v",
    "rtl/recombiner_handshake_answer.v",
    "rtl/recombiner_ahb_slave.v",
    "rtl/recombiner_settings.v",
    "rtl/recombiner_coef_store.v",
    "rtl/recombiner_set_loader.v",
    "rtl/recombiner_control.v",
    "rtl/recombiner_reset_tree.v",
    "rtl/recombiner_memory_port.v",
    "rtl/recombiner_issue.v",
    "rtl/recombiner_deskew_lane.v",
    "rtl/recombiner_broadcast.v",
    "rtl/recombiner_collect.v",
    "rtl/recombiner_output_buffer.v",
    "rtl/recombiner.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "recombiner_tb",
    "files": [
      "tb/recombiner_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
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
      "+test=ahb_reset",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/recombiner_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "recombiner_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/recombiner/config.mk",
    "sdc": [
      "constraints/recombiner.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_unit_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
