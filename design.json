{
  "top": "tdec_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/chan/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_top_tb",
    "files": [
      "tb/top/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 45,
    "plusargs": [
      "+test=workload",
      "+test=mosaic",
      "+test=abort",
      "+test=faults",
      "+test=frame_switch",
      "+test=switch_loss",
      "+test=contention +seed=1",
      "+test=core_reset +seed=1",
      "+test=lane_reset +seed=2",
      "+test=cfg_reset +seed=3",
      "+test=reset_all +seed=4",
      "+test=regmap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "tdec_chan",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tdec_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Simulation and Synthesis Techniques for Asynchronous FIFO Design"
    ]
  }
}
