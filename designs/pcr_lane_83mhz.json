{
  "top": "pcr_lane",
  "files": [
    "rtl/pcr_lane.v",
    "rtl/pcr_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcr_top_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/pcr_edge_check.v",
      "rtl/pcr_edge_check_area.v",
      "rtl/pcr_hyp_queue.v",
      "rtl/pcr_match_in.v",
      "rtl/pcr_match_store.v",
      "rtl/pcr_pose_out.v",
      "rtl/pcr_reg_bridge.v",
      "rtl/pcr_regs.v",
      "rtl/pcr_reset_sync.v",
      "rtl/pcr_revision.v",
      "rtl/pcr_sampler.v",
      "rtl/pcr_sprt_ctrl.v",
      "rtl/pcr_sprt_ctrl_bound.v",
      "rtl/pcr_sprt_ctrl_steps.v",
      "rtl/pcr_sram_256x32.v",
      "rtl/pcr_sram_512x32.v",
      "rtl/pcr_stream.v",
      "rtl/pcr_sync.v",
      "rtl/pcr_top.v",
      "rtl/pcr_solver*.v",
      "tb/pcr_tb_monitor.sv",
      "tb/pcr_top_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/frames"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=solver",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=registers",
      "+test=backpressure",
      "+test=small",
      "+test=counts",
      "+test=geometry"
    ]
  },
  "spec": "doc/spec/lane.rst",
  "model": "model/pcr_model/lane.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/pcr_lane/setup.tcl",
    "sdc": [
      "constraints/pcr_lane.flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
