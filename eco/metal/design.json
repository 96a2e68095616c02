{
  "top": "oqb",
  "files": [
    "build/metal/src/rtl/oqb_pkg.sv",
    "build/metal/src/rtl/oqb_sram.sv",
    "build/metal/src/rtl/oqb_clock_gate.sv",
    "build/metal/src/rtl/oqb_clock_mux.sv",
    "build/metal/src/rtl/oqb_reset_sync.sv",
    "build/metal/src/rtl/oqb_row_capture.sv",
    "build/metal/src/rtl/oqb_alloc.sv",
    "build/metal/src/rtl/oqb_xbar.sv",
    "build/metal/src/rtl/oqb_queues.sv",
    "build/metal/src/rtl/oqb_egress.sv",
    "build/metal/src/rtl/oqb_config.sv",
    "build/metal/src/rtl/oqb.sv"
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
      "build/metal/src/tb/oqb_tb.sv"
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
      "+test=control+every_cap+driver_cap",
      "+test=drops",
      "+test=reset+reset_stream",
      "+test=backpressure+fifo_fill",
      "+test=read_window+ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/oqb_model.py",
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
