{
  "top": "vistula_pdcch",
  "files": [
    "rtl/lib/sram_1p.v",
    "rtl/lib/clock_gate.v",
    "rtl/lib/sync_2ff.v",
    "rtl/lib/reset_sync.v",
    "rtl/gold_sequence.v",
    "rtl/clock_reset.v",
    "rtl/csr_axil.v",
    "rtl/csr_regs.v",
    "rtl/status_counters.v",
    "rtl/reg_ingress.v",
    "rtl/reg_buffer.v",
    "rtl/pcfich_correlator.v",
    "rtl/pbch_combiner.v",
    "rtl/quad_position.v",
    "rtl/cb_writer.v",
    "rtl/candidate_dematcher.v",
    "rtl/acs_unit.v",
    "rtl/viterbi_engine.v",
    "rtl/crc_rnti_match.v",
    "rtl/search_scheduler.v",
    "rtl/dci_output.v",
    "rtl/mch_fifo.v",
    "rtl/mch_parser.v",
    "rtl/mcch_tracker.v",
    "rtl/vistula_pdcch.v",
    "rtl/grnti_match.v",
    "rtl/scmcch_timer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_tdec",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tdec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vistula_tb",
    "files": [
      "tb/vistula_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=levels",
      "+test=pbch",
      "+test=mch",
      "+test=backpressure",
      "+test=skip",
      "+test=empty",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_tdec",
      "+test=irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "VISTULA_SC_PTM": 1
  }
}
