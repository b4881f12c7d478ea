{
  "top": "npu_cluster",
  "files": [
    "build/metal/source/rtl/common/clock_gate.sv",
    "build/metal/source/rtl/common/sram_activation.sv",
    "build/metal/source/rtl/common/sram_result.sv",
    "build/metal/source/rtl/common/sram_weight.sv",
    "build/metal/source/rtl/common/sync_bit.sv",
    "build/metal/source/rtl/tile/activation_store.sv",
    "build/metal/source/rtl/tile/layer_scheduler.sv",
    "build/metal/source/rtl/tile/link_decoder.sv",
    "build/metal/source/rtl/tile/mac_half.sv",
    "build/metal/source/rtl/tile/mac_lane.sv",
    "build/metal/source/rtl/tile/npu_tile.sv",
    "build/metal/source/rtl/tile/pass_control.sv",
    "build/metal/source/rtl/tile/realignment.sv",
    "build/metal/source/rtl/tile/requantizer.sv",
    "build/metal/source/rtl/tile/result_buffers.sv",
    "build/metal/source/rtl/tile/result_port.sv",
    "build/metal/source/rtl/tile/signature.sv",
    "build/metal/source/rtl/tile/weight_store.sv",
    "build/metal/source/rtl/cluster/egress.sv",
    "build/metal/source/rtl/cluster/error_collector.sv",
    "build/metal/source/rtl/cluster/error_reporter.sv",
    "build/metal/source/rtl/cluster/ingress.sv",
    "build/metal/source/rtl/cluster/link_station.sv",
    "build/metal/source/rtl/cluster/merge.sv",
    "build/metal/source/rtl/cluster/npu_cluster.sv",
    "build/metal/source/rtl/cluster/packet_check.sv",
    "build/metal/source/rtl/cluster/packet_decoder.sv",
    "build/metal/source/rtl/cluster/reset_control.sv",
    "build/metal/source/rtl/cluster/splitter.sv"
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
      "build/metal/source/model/npu_tile_model_pkg.sv",
      "build/metal/source/model/npu_cluster_model_pkg.sv",
      "build/metal/source/tb/cluster/npu_cluster_tb_pkg.sv",
      "build/metal/source/tb/cluster/npu_cluster_tb.sv"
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
      "+test=error_enable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/source/model/npu_cluster_model_pkg.sv",
  "macros": [
    "npu_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/metal.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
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
