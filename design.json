{
  "top": "pdec",
  "files": [
    "rtl/nr_tables_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/llr_ingress.sv",
    "rtl/derate_matcher.sv",
    "rtl/infoset_gen.sv",
    "rtl/plan_queue.sv",
    "rtl/tree_sequencer.sv",
    "rtl/fg_unit.sv",
    "rtl/path_unit.sv",
    "rtl/read_crossbar.sv",
    "rtl/pointer_table.sv",
    "rtl/metric_sorter.sv",
    "rtl/partial_sum_array.sv",
    "rtl/info_bit_store.sv",
    "rtl/crc_check.sv",
    "rtl/cfg_regs.sv",
    "rtl/pdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdec_tb",
    "files": [
      "tb/pdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=review",
      "+test=path_order",
      "+test=invalid",
      "+test=after_error",
      "+test=dclk_reset",
      "+test=dclk_reset +seed=2",
      "+test=cfg_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
