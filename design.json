{
  "top": "rltc_top",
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
    "rtl/rltc_port.v",
    "rtl/rltc_clock_mux.v",
    "rtl/rltc_pcs_capture.v",
    "rtl/rltc_bank.v",
    "rtl/rltc_qp_lane.v",
    "rtl/rltc_qp_arbiter.v",
    "rtl/rltc_qp_check.v",
    "rtl/rltc_qp_writeback.v",
    "rtl/rltc_qp_clear.v",
    "rtl/rltc_qp_restart.v",
    "rtl/rltc_qp_counters.v",
    "rtl/rltc_qp_checker.v",
    "rtl/rltc_seq_match.v",
    "rtl/rltc_sequencer.v",
    "rtl/rltc_event_fifo.v",
    "rtl/rltc_top_regs.v",
    "rtl/rltc_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "prt_clk0",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "prt_clk1",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "prt_clk2",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "prt_clk3",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prt_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "prt_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "prt_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "prt_rst_n3",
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
    "top": "rltc_top_tb",
    "files": [
      "tb/rltc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=transport",
      "+test=pipeline",
      "+test=clear",
      "+test=restart",
      "+test=access",
      "+test=port_resets",
      "+test=register_reset",
      "+test=sequencer",
      "+test=drop_counter",
      "+test=ports",
      "+test=qp_base"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ref/top_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rltc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rltc_top/config.mk",
    "sdc": [
      "constraints/rltc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_qp_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
