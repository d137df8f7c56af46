{
  "top": "sju_lane",
  "files": [
    "rtl/common/sju_pkg.sv",
    "rtl/common/sju_clock_gate.sv",
    "rtl/common/sju_clock_mux.sv",
    "rtl/common/sju_mbist_march.sv",
    "rtl/common/sju_rf_128x64.sv",
    "rtl/common/sju_sync2.sv",
    "rtl/lane/sju_group_stage.sv",
    "rtl/lane/sju_lane.sv",
    "rtl/lane/sju_lane_bist.sv",
    "rtl/lane/sju_lane_control.sv",
    "rtl/lane/sju_lane_fetch.sv",
    "rtl/lane/sju_lane_output.sv",
    "rtl/lane/sju_leaf_head.sv",
    "rtl/lane/sju_leaf_heads.sv",
    "rtl/lane/sju_prefetch.sv",
    "rtl/lane/sju_refill_input.sv",
    "rtl/lane/sju_refill_requests.sv",
    "rtl/lane/sju_round_robin.sv",
    "rtl/lane/sju_tree.sv",
    "rtl/lane/sju_tree_node.sv"
  ],
  "inc": [],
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
    "top": "sju_tb",
    "files": [
      "rtl/common/sju_ram_256x128.sv",
      "rtl/common/sju_ram_64x256.sv",
      "rtl/top/sju.sv",
      "rtl/top/sju_axi_read.sv",
      "rtl/top/sju_counters.sv",
      "rtl/top/sju_desc_queue.sv",
      "rtl/top/sju_fetch_engine.sv",
      "rtl/top/sju_refill_bus.sv",
      "rtl/top/sju_regs.sv",
      "rtl/top/sju_return_buffer.sv",
      "rtl/top/sju_test_ctrl.sv",
      "rtl/top/sju_top_bist.sv",
      "tb/sju_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=intersect",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=errors",
      "+test=edges",
      "+test=order",
      "+test=leafrun",
      "+test=bist",
      "+test=shift",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sju_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sju_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
