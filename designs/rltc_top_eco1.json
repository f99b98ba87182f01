{
  "top": "rltc_top",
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
    "build/eco1/src/rtl/rltc_port.v",
    "build/eco1/src/rtl/rltc_clock_mux.v",
    "build/eco1/src/rtl/rltc_pcs_capture.v",
    "build/eco1/src/rtl/rltc_bank.v",
    "build/eco1/src/rtl/rltc_qp_lane.v",
    "build/eco1/src/rtl/rltc_qp_arbiter.v",
    "build/eco1/src/rtl/rltc_qp_check.v",
    "build/eco1/src/rtl/rltc_qp_writeback.v",
    "build/eco1/src/rtl/rltc_qp_clear.v",
    "build/eco1/src/rtl/rltc_qp_restart.v",
    "build/eco1/src/rtl/rltc_qp_counters.v",
    "build/eco1/src/rtl/rltc_qp_checker.v",
    "build/eco1/src/rtl/rltc_seq_match.v",
    "build/eco1/src/rtl/rltc_sequencer.v",
    "build/eco1/src/rtl/rltc_event_fifo.v",
    "build/eco1/src/rtl/rltc_top_regs.v",
    "build/eco1/src/rtl/rltc_top.v"
  ],
  "inc": [
    "build/eco1/src/rtl"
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
      "build/eco1/src/tb/rltc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/ref/top_model.py",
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
