{
  "top": "asolo_ptb_150",
  "files": [
    "rtl/ptb_sync.sv",
    "rtl/ptb_reset_sync.sv",
    "rtl/ptb_clock_gate.sv",
    "rtl/ptb_sram_2p_256x32.sv",
    "rtl/ptb_sram_1p_256x64.sv",
    "rtl/ptb_record_in.sv",
    "rtl/ptb_lane.sv",
    "rtl/ptb_rob.sv",
    "rtl/ptb_commit.sv",
    "rtl/ptb_filter.sv",
    "rtl/ptb_table_writer.sv",
    "rtl/ptb_descriptor.sv",
    "rtl/ptb_reg_port.sv",
    "rtl/asolo_ptb_150.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptb_tb",
    "files": [
      "model/ptb_model.sv",
      "tb/ptb_tb.sv"
    ],
    "inc": [],
    "defines": {
      "DUT_MODULE": "asolo_ptb_150",
      "DUT_LANES": "4",
      "DUT_STEPPING_B": "1",
      "DUT_RECORD_FIX": "1"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=sustained",
      "+test=modes",
      "+test=segments",
      "+test=backpressure",
      "+test=resets",
      "+test=split",
      "+test=bound",
      "+test=ageout",
      "+test=flushend",
      "+test=filtersplit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptb_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_150.sdc"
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
