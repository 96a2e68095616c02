{
  "top": "oqb",
  "files": [
    "rtl/oqb_pkg.sv",
    "rtl/oqb_sram.sv",
    "rtl/oqb_clock_gate.sv",
    "rtl/oqb_clock_mux.sv",
    "rtl/oqb_reset_sync.sv",
    "rtl/oqb_row_capture.sv",
    "rtl/oqb_alloc.sv",
    "rtl/oqb_xbar.sv",
    "rtl/oqb_queues.sv",
    "rtl/oqb_egress.sv",
    "rtl/oqb_config.sv",
    "rtl/oqb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oqb_tb",
    "files": [
      "tb/oqb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=single_input",
      "+test=contention",
      "+test=pool_full",
      "+test=bank_reuse",
      "+test=control",
      "+test=drops",
      "+test=reset+reset_stream",
      "+test=backpressure+fifo_fill",
      "+test=read_window+ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/oqb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
