{
  "top": "cse",
  "files": [
    "rtl/cse_pkg.sv",
    "rtl/cse_exp_table_pkg.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_point.sv",
    "rtl/cse_tile.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_axis_in.sv",
    "rtl/cse_config.sv",
    "rtl/cse_feeder.sv",
    "rtl/cse_particle_ram.sv",
    "rtl/cse_replay.sv",
    "rtl/cse_collector.sv",
    "rtl/cse_result_ram.sv",
    "rtl/cse_streamer.sv",
    "rtl/cse.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cse_tb",
    "files": ["tb/cse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=config_order",
      "+test=settings",
      "+test=short_sets",
      "+test=set_sizes",
      "+test=formats",
      "+test=stalls +seed=1",
      "+test=reset_input",
      "+test=reset_drain",
      "+test=random +seed=7",
      "+test=held_ready",
      "+test=latency_worst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cse_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "sim/fakeram_256x64.v"},
    {"name": "fakeram7_64x256", "model": "sim/fakeram7_64x256.v"},
    {"name": "cse_tile", "model": "rtl/cse_tile.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/cse/config.mk", "sdc": ["constraints/cse.sdc"]},
  "goal": {"figure": "bench_pairs_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Huang Rui, Jin Guanghao, Li Lei et al., Design and Implementation of Accelerator for Lightweight Neural Network, Computer Engineering 47(9), 2021, doi:10.19678/j.issn.1000-3428.0059351",
      "Zhu Guoyi, Ma Sheng, Zhang Chunyuan, Wang Bo, Heterogeneous Multi-Chiplets Neural Network Accelerator, doi:10.3724/SP.J.1089.2023.19451"
    ]
  }
}
