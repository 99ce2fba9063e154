{
  "top": "ingress_cluster",
  "files": ["rtl/common/*.sv", "rtl/pipe/pipe_secded_pkg.sv", "rtl/pipe/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "pt_clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "pt_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ingress_cluster_tb",
    "files": ["tb/arbiter_model.sv", "tb/cell_scoreboard.sv", "tb/ingress_cluster_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=arbiter", "+test=buffer", "+test=backpressure", "+test=pfc", "+test=ecc", "+test=ring", "+test=reset"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/arbiter_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "ingress_pipe"],
  "platform": "asap7",
  "flow": {"config": "flow/ingress_cluster/setup.tcl", "sdc": ["constraints/ingress_cluster/func.sdc"]},
  "goal": {"figure": "bench_write_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
