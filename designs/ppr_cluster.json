{
  "top": "ppr_cluster",
  "files": [
    "rtl/ppr_pkg.sv",
    "rtl/ppr_clock_gate.sv",
    "rtl/ppr_window.sv",
    "rtl/ppr_compare.sv",
    "rtl/ppr_select_step.sv",
    "rtl/ppr_select.sv",
    "rtl/ppr_extract.sv",
    "rtl/ppr_rules.sv",
    "rtl/ppr_tile_regs.sv",
    "rtl/ppr_tile.sv",
    "rtl/ppr_reset_sync.sv",
    "rtl/ppr_ingress_stage.sv",
    "rtl/ppr_desc_stage.sv",
    "rtl/ppr_cfg_stage.sv",
    "rtl/ppr_cfg.sv",
    "rtl/ppr_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ppr_cluster_tb",
    "files": [
      "model/ppr_model_pkg.sv",
      "tb/ppr_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=headers",
      "+test=back_to_back",
      "+test=malformed",
      "+test=edges",
      "+test=config_traffic",
      "+test=config_packets",
      "+test=backpressure",
      "+test=reset",
      "+test=keys",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ppr_model_pkg.sv",
  "macros": [
    "ppr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppr_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
