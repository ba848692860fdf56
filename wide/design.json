{
  "top": "vld_wide",
  "files": [
    "rtl/vld_pkg.sv",
    "rtl/vld_wide.sv",
    "rtl/vld_aon.sv",
    "rtl/vld_cavlc.sv",
    "rtl/vld_cavlc_tables.sv",
    "rtl/vld_clamp_and.sv",
    "rtl/vld_clamp_or.sv",
    "rtl/vld_clock_gate.sv",
    "rtl/vld_coef.sv",
    "rtl/vld_coef_store.sv",
    "rtl/vld_core.sv",
    "rtl/vld_expgolomb.sv",
    "rtl/vld_fifo.sv",
    "rtl/vld_frontend.sv",
    "rtl/vld_intra_modes.sv",
    "rtl/vld_lookup.sv",
    "rtl/vld_mpeg2_block.sv",
    "rtl/vld_mv.sv",
    "rtl/vld_mv_context.sv",
    "rtl/vld_mv_h264.sv",
    "rtl/vld_mv_mpeg2.sv",
    "rtl/vld_outq.sv",
    "rtl/vld_power.sv",
    "rtl/vld_queue.sv",
    "rtl/vld_ram_256x128.sv",
    "rtl/vld_ram_256x64.sv",
    "rtl/vld_regfile.sv",
    "rtl/vld_reset_reg.sv",
    "rtl/vld_rf_128x64.sv",
    "rtl/vld_rf_64x64.sv",
    "rtl/vld_seq_alu.sv",
    "rtl/vld_seq_fetch.sv",
    "rtl/vld_seq_loops.sv",
    "rtl/vld_seq_regs.sv",
    "rtl/vld_sequencer.sv",
    "rtl/vld_table.sv",
    "rtl/vld_ucode.sv",
    "rtl/vld_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "pwr_sw_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vld_wide_tb",
    "files": [
      "tb/models/AND2x2_ASAP7_75t_R.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/OR2x2_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/vld_wide_tb.sv"
    ],
    "inc": [],
    "data": [
      "fw",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=coef_rate",
      "+test=mpeg2",
      "+test=h264_p",
      "+test=resets",
      "+test=sleep",
      "+test=backpressure",
      "+test=fw_reload",
      "+test=axil",
      "+test=isa",
      "+test=damaged"
    ]
  },
  "spec": "doc/specification_wide.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vld_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
