{
  "top": "jpf",
  "files": [
    "rtl/jpf_pkg.sv",
    "rtl/jpf_sync.sv",
    "rtl/jpf_reset_sync.sv",
    "rtl/jpf_reset_copy.sv",
    "rtl/jpf_clock_gate.sv",
    "rtl/jpf_sram_256x64.sv",
    "rtl/jpf_sram_64x256.sv",
    "rtl/jpf_sram_256x128.sv",
    "rtl/jpf_scan.sv",
    "rtl/jpf_ingress.sv",
    "rtl/jpf_classify.sv",
    "rtl/jpf_keyhash.sv",
    "rtl/jpf_values.sv",
    "rtl/jpf_events.sv",
    "rtl/jpf_config.sv",
    "rtl/jpf_dict.sv",
    "rtl/jpf_trans.sv",
    "rtl/jpf_automata.sv",
    "rtl/jpf_predicates.sv",
    "rtl/jpf_status.sv",
    "rtl/jpf_recbuf.sv",
    "rtl/jpf_pack.sv",
    "rtl/jpf_egress_fifo.sv",
    "rtl/jpf_egress.sv",
    "rtl/jpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "host_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jpf_tb",
    "files": [
      "tb/jpf_tb_storage.sv",
      "tb/jpf_tb_fabric.sv",
      "tb/jpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=backlog",
      "+test=record_pairs",
      "+test=functional +seed=1 +repeat=2",
      "+test=transition_hold",
      "+test=backpressure",
      "+test=core_reset +seed=1 +repeat=2",
      "+test=host_reset +seed=1 +repeat=2",
      "+test=both_resets +seed=1 +repeat=2",
      "+test=reset_sweep",
      "+test=host_recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jpf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jpf_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
