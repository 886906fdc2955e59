{
  "top": "pcr_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcr_top_tb",
    "files": [
      "tb/pcr_tb_monitor.sv",
      "tb/pcr_top_tb.sv"
    ],
    "inc": [],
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
      "+test=geometry",
      "+test=reload_busy"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcr_model/frame.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "pcr_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/pcr_top/setup.tcl",
    "sdc": [
      "constraints/pcr_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_score_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
