{
  "top": "rltc_port",
  "files": [
    "rtl/rltc_clock_gate.v",
    "rtl/rltc_crc_icrc_matrix.v",
    "rtl/rltc_crc_lane.v",
    "rtl/rltc_crc_slot.v",
    "rtl/rltc_crc_track.v",
    "rtl/rltc_crc_unit.v",
    "rtl/rltc_crc_vcrc_matrix.v",
    "rtl/rltc_credit_ledger.v",
    "rtl/rltc_crossing_buffer.v",
    "rtl/rltc_delineator.v",
    "rtl/rltc_error_counters.v",
    "rtl/rltc_fc_blocks.v",
    "rtl/rltc_fc_credit.v",
    "rtl/rltc_fc_export.v",
    "rtl/rltc_fc_import.v",
    "rtl/rltc_fc_parse.v",
    "rtl/rltc_filter.v",
    "rtl/rltc_header_extract.v",
    "rtl/rltc_hx_slot.v",
    "rtl/rltc_pcs_stage.v",
    "rtl/rltc_port_regs.v",
    "rtl/rltc_regfile_64x64.v",
    "rtl/rltc_reset_sync.v",
    "rtl/rltc_summary_writer.v",
    "rtl/rltc_sync.v",
    "rtl/rltc_port.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "prt_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "prt_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rltc_port_tb",
    "files": [
      "tb/rltc_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=minpkt",
      "+test=backpressure",
      "+test=credit",
      "+test=errors",
      "+test=r4",
      "+test=r7",
      "+test=r8",
      "+test=reset_prt",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=qp_base"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ref/port_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rltc_port/config.mk",
    "sdc": [
      "constraints/rltc_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
