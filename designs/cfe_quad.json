{
  "top": "cfe_quad",
  "files": [
    "rtl/cfe_clock_mux.sv",
    "rtl/cfe_sync.sv",
    "rtl/cfe_reset_sync.sv",
    "rtl/cfe_comma_align.sv",
    "rtl/cfe_dec8b10b.sv",
    "rtl/cfe_classify.sv",
    "rtl/cfe_rate_adapt.sv",
    "rtl/cfe_elastic_buf.sv",
    "rtl/cfe_block_asm.sv",
    "rtl/cfe_lane.sv",
    "rtl/cfe_quad_arb.sv",
    "rtl/cfe_quad_csr.sv",
    "rtl/cfe_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_clk_1",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_clk_2",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_clk_3",
      "period_ns": 2.352,
      "target_ns": 2.352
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sitka_cfe_tb",
    "files": [
      "rtl/cfe_sram_128x64.sv",
      "rtl/cfe_pipe.sv",
      "rtl/cfe_qbuf.sv",
      "rtl/cfe_calendar.sv",
      "rtl/cfe_egress.sv",
      "rtl/cfe_csr.sv",
      "rtl/sitka_cfe.sv",
      "tb/cfe_line_pkg.sv",
      "tb/cfe_ref_model_pkg.sv",
      "tb/cfe_client_gen_pkg.sv",
      "tb/sitka_cfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad_0",
    "plusargs": [
      "+test=workload",
      "+test=protocol_mix",
      "+test=rate_adapt",
      "+test=rate_adapt +seed=2",
      "+test=line_errors",
      "+test=resets",
      "+test=reset_stress",
      "+test=config_link",
      "+test=egress_backpressure",
      "+test=cold_start",
      "+test=ordered_sets",
      "+test=frame_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cfe_ref_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfe_quad/config.mk",
    "sdc": [
      "flow/constraints/cfe_quad.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
