{
  "top": "pws_slice",
  "files": [
    "rtl/pws_pkg.sv",
    "rtl/pws_clock_gate.sv",
    "rtl/pws_clock_mux.sv",
    "rtl/pws_clocking.sv",
    "rtl/pws_context.sv",
    "rtl/pws_egress.sv",
    "rtl/pws_extract.sv",
    "rtl/pws_host_port.sv",
    "rtl/pws_ingress.sv",
    "rtl/pws_lookup.sv",
    "rtl/pws_packet_fifo.sv",
    "rtl/pws_repack.sv",
    "rtl/pws_repack_engine.sv",
    "rtl/pws_reset_sync.sv",
    "rtl/pws_slice.sv",
    "rtl/pws_sram_2048x39.sv",
    "rtl/pws_sram_256x128.sv",
    "rtl/pws_sync.sv",
    "rtl/pws_table_port.sv",
    "rtl/pws_tdm_buffer.sv",
    "rtl/pws_timestamp.sv",
    "rtl/pws_ts_receiver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ts_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pws_tb",
    "files": [
      "tb/pws_reference.sv",
      "tb/pws_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=mixed",
      "+test=engine_rate",
      "+test=filler",
      "+test=buffer",
      "+test=lookup",
      "+test=random +seed=1",
      "+test=engine_sizes +sizes_units=1 +long_window",
      "+test=host_meet",
      "+test=reset_traffic",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pws_reference.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
