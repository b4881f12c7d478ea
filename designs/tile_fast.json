{
  "top": "npu_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_weight.sv",
    "rtl/common/sram_activation.sv",
    "rtl/common/sram_result.sv",
    "rtl/tile/link_decoder.sv",
    "rtl/tile/layer_scheduler.sv",
    "rtl/tile/weight_store.sv",
    "rtl/tile/activation_store.sv",
    "rtl/tile/pass_control.sv",
    "rtl/tile/mac_lane.sv",
    "rtl/tile/mac_half.sv",
    "rtl/tile/realignment.sv",
    "rtl/tile/requantizer.sv",
    "rtl/tile/signature.sv",
    "rtl/tile/result_buffers.sv",
    "rtl/tile/result_port.sv",
    "rtl/tile/npu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "npu_tile_tb",
    "files": [
      "model/npu_tile_model_pkg.sv",
      "tb/tile/npu_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=bounds",
      "+test=selftest",
      "+test=layers",
      "+test=extremes",
      "+test=malformed",
      "+test=counters",
      "+test=reset",
      "+test=weights_behind_load",
      "+test=leading_zero_pixels",
      "+test=rate_k8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/npu_tile_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
