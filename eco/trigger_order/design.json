{
  "top": "ilama_evb",
  "files": [
    "build/ilama_evb_trigger_order/src/rtl/ilama_evb_pkg.sv",
    "build/ilama_evb_trigger_order/src/rtl/sync_2ff.sv",
    "build/ilama_evb_trigger_order/src/rtl/reset_sync.sv",
    "build/ilama_evb_trigger_order/src/rtl/clock_gate.sv",
    "build/ilama_evb_trigger_order/src/rtl/sram_512x32_2p.sv",
    "build/ilama_evb_trigger_order/src/rtl/lane_aligner.sv",
    "build/ilama_evb_trigger_order/src/rtl/elastic_buffer.sv",
    "build/ilama_evb_trigger_order/src/rtl/word_fifo.sv",
    "build/ilama_evb_trigger_order/src/rtl/lane_decoder.sv",
    "build/ilama_evb_trigger_order/src/rtl/fragment_writer.sv",
    "build/ilama_evb_trigger_order/src/rtl/slot_table.sv",
    "build/ilama_evb_trigger_order/src/rtl/event_buffer.sv",
    "build/ilama_evb_trigger_order/src/rtl/event_builder.sv",
    "build/ilama_evb_trigger_order/src/rtl/busy_monitor.sv",
    "build/ilama_evb_trigger_order/src/rtl/output_stage.sv",
    "build/ilama_evb_trigger_order/src/rtl/ring_node.sv",
    "build/ilama_evb_trigger_order/src/rtl/ring_bridge.sv",
    "build/ilama_evb_trigger_order/src/rtl/config_regs.sv",
    "build/ilama_evb_trigger_order/src/rtl/ilama_evb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lane0_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "lane1_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "lane2_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "lane3_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ilama_evb_tb",
    "files": [
      "build/ilama_evb_trigger_order/src/tb/ilama_evb_tb.sv",
      "build/ilama_evb_trigger_order/src/tb/release10_ilama_evb.sv"
    ],
    "inc": [],
    "data": [
      "build/ilama_evb_trigger_order/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=errors +seed=5",
      "+test=slip +seed=6",
      "+test=lanes +seed=7",
      "+test=resets +seed=8",
      "+test=emptyworst +seed=11",
      "+test=firstpause +seed=12",
      "+test=hysteresis +seed=13",
      "+test=legacy +seed=14",
      "+test=flagevents +seed=15",
      "+test=ringrelease +seed=16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ilama_evb_trigger_order/src/model/ilama_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "eco/repair/ilama_evb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SCT/Pixel ROD description, section 3.2"
    ]
  }
}
