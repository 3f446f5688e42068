{
  "top": "tdec_chan",
  "files": [
    "rtl/common/*.sv",
    "rtl/chan/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rx_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_chan_tb",
    "files": [
      "tb/chan/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=tables",
      "+test=errors",
      "+test=drops",
      "+test=resync",
      "+test=context",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_sweep",
      "+test=backpressure +seed=3",
      "+test=backpressure_errors +seed=4",
      "+test=header_cut"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chan/config.mk",
    "sdc": [
      "constraints/tdec_chan.func.sdc"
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
