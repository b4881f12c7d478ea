{
  "top": "npu_cluster",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_activation.sv",
    "rtl/common/sram_result.sv",
    "rtl/common/sram_weight.sv",
    "rtl/common/sync_bit.sv",
    "rtl/tile/activation_store.sv",
    "rtl/tile/layer_scheduler.sv",
    "rtl/tile/link_decoder.sv",
    "rtl/tile/mac_half.sv",
    "rtl/tile/mac_lane.sv",
    "rtl/tile/npu_tile.sv",
    "rtl/tile/pass_control.sv",
    "rtl/tile/realignment.sv",
    "rtl/tile/requantizer.sv",
    "rtl/tile/result_buffers.sv",
    "rtl/tile/result_port.sv",
    "rtl/tile/signature.sv",
    "rtl/tile/weight_store.sv",
    "rtl/cluster/egress.sv",
    "rtl/cluster/error_collector.sv",
    "rtl/cluster/error_reporter.sv",
    "rtl/cluster/ingress.sv",
    "rtl/cluster/link_station.sv",
    "rtl/cluster/merge.sv",
    "rtl/cluster/npu_cluster.sv",
    "rtl/cluster/packet_check.sv",
    "rtl/cluster/packet_decoder.sv",
    "rtl/cluster/reset_control.sv",
    "rtl/cluster/splitter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_safety",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_safety_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npu_cluster_tb",
    "files": [
      "model/npu_tile_model_pkg.sv",
      "model/npu_cluster_model_pkg.sv",
      "tb/cluster/npu_cluster_tb_pkg.sv",
      "tb/cluster/npu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=selftest",
      "+test=malformed",
      "+test=layers",
      "+test=reset_core",
      "+test=reset_safety",
      "+test=reset_both",
      "+test=bounds",
      "+test=error_enable",
      "+test=weights_behind_load,bad_header_held_link",
      "+test=rate_k8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/npu_cluster_model_pkg.sv",
  "macros": [
    "npu_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "eco/cluster_eco_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_effective_gmacs",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
