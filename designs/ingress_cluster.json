{
  "top": "ingress_cluster",
  "files": [
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/pipe/pipe_secded_pkg.sv",
    "rtl/pipe/ingress_pipe.sv",
    "rtl/pipe/pipe_buffer.sv",
    "rtl/pipe/pipe_config.sv",
    "rtl/pipe/pipe_egress.sv",
    "rtl/pipe/pipe_free_list.sv",
    "rtl/pipe/pipe_ingress.sv",
    "rtl/pipe/pipe_queue_manager.sv",
    "rtl/pipe/pipe_scheduler.sv",
    "rtl/pipe/pipe_secded_check.sv",
    "rtl/pipe/pipe_secded_encode.sv",
    "rtl/top/adder_pkg.sv",
    "rtl/top/arbiter_ages.sv",
    "rtl/top/arbiter_fill.sv",
    "rtl/top/cluster_arbiter.sv",
    "rtl/top/config_ring.sv",
    "rtl/top/ingress_cluster.sv",
    "rtl/top/passthrough_stage.sv",
    "rtl/top/ring_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pt_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingress_cluster_tb",
    "files": [
      "tb/arbiter_model.sv",
      "tb/cell_scoreboard.sv",
      "tb/ingress_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arbiter",
      "+test=buffer",
      "+test=backpressure",
      "+test=pfc",
      "+test=ecc",
      "+test=ring+full_queue",
      "+test=reset",
      "+test=held_over+pending_store",
      "+test=slot_loss",
      "+test=lost_slot+pfc_state+passed_over+held_demand",
      "+test=port_round_robin"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/arbiter_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ingress_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ingress_cluster/setup.tcl",
    "sdc": [
      "constraints/ingress_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
