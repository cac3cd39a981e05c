{
  "top": "cfe_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem_hi_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem_lo_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfe_top_tb",
    "files": [
      "tb/cfe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=score,short_layers,paced_codes",
      "+test=low_rate",
      "+test=mixed_rate",
      "+test=errors",
      "+test=budgets,last_cluster",
      "+test=table_load",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=latency +scan=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fetch_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfe_top/config.mk",
    "sdc": [
      "constraints/cfe_top.sdc"
    ]
  },
  "goal": {
    "figure": "tile_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}