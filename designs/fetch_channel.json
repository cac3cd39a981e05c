{
  "top": "fetch_channel",
  "files": [
    "rtl/fetch_*.sv",
    "rtl/gray_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fetch_channel_tb",
    "files": [
      "tb/fetch_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=full_rate",
      "+test=low_rate",
      "+test=errors",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=flush",
      "+test=slots"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fetch_channel/config.mk",
    "sdc": [
      "constraints/fetch_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_at_bound_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}