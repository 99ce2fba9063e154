{
  "top": "ingress_pipe",
  "files": ["rtl/common/clock_gate.sv", "rtl/common/sram_256x128.sv", "rtl/common/sram_256x64.sv", "rtl/pipe/pipe_secded_pkg.sv", "rtl/pipe/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ingress_cluster_tb",
    "files": ["rtl/common/clock_buffer.sv", "rtl/common/reset_sync.sv", "rtl/top/*.sv", "tb/arbiter_model.sv", "tb/cell_scoreboard.sv", "tb/ingress_cluster_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.pipeline[0].u_pipe",
    "plusargs": ["+test=workload", "+test=arbiter", "+test=buffer", "+test=backpressure", "+test=pfc", "+test=ecc", "+test=ring", "+test=reset"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/arbiter_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ingress_pipe/setup.tcl", "sdc": ["constraints/ingress_pipe/func.sdc"]},
  "goal": {"figure": "bench_write_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
