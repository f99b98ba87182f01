{
  "top": "rltc_port",
  "files": [
    "build/eco1/src/rtl/rltc_clock_gate.v",
    "build/eco1/src/rtl/rltc_crc_icrc_matrix.v",
    "build/eco1/src/rtl/rltc_crc_lane.v",
    "build/eco1/src/rtl/rltc_crc_slot.v",
    "build/eco1/src/rtl/rltc_crc_track.v",
    "build/eco1/src/rtl/rltc_crc_unit.v",
    "build/eco1/src/rtl/rltc_crc_vcrc_matrix.v",
    "build/eco1/src/rtl/rltc_credit_ledger.v",
    "build/eco1/src/rtl/rltc_crossing_buffer.v",
    "build/eco1/src/rtl/rltc_delineator.v",
    "build/eco1/src/rtl/rltc_error_counters.v",
    "build/eco1/src/rtl/rltc_fc_blocks.v",
    "build/eco1/src/rtl/rltc_fc_credit.v",
    "build/eco1/src/rtl/rltc_fc_export.v",
    "build/eco1/src/rtl/rltc_fc_import.v",
    "build/eco1/src/rtl/rltc_fc_parse.v",
    "build/eco1/src/rtl/rltc_filter.v",
    "build/eco1/src/rtl/rltc_header_extract.v",
    "build/eco1/src/rtl/rltc_hx_slot.v",
    "build/eco1/src/rtl/rltc_pcs_stage.v",
    "build/eco1/src/rtl/rltc_port_regs.v",
    "build/eco1/src/rtl/rltc_regfile_64x64.v",
    "build/eco1/src/rtl/rltc_reset_sync.v",
    "build/eco1/src/rtl/rltc_summary_writer.v",
    "build/eco1/src/rtl/rltc_sync.v",
    "build/eco1/src/rtl/rltc_port.v"
  ],
  "inc": [
    "build/eco1/src/rtl"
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
      "build/eco1/src/tb/rltc_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/ref/port_model.py",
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
