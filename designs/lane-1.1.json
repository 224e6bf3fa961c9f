{
  "top": "lane",
  "files": [
    "build/eco/rtl/convolver_pkg.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/lane_gain_ring.sv",
    "build/eco/rtl/lane_mac.sv",
    "build/eco/rtl/lane_segment.sv",
    "build/eco/rtl/lane_output_fifo.sv",
    "build/eco/rtl/lane_output.sv",
    "build/eco/rtl/lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "lane_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "convolver_tb",
    "files": [
      "build/eco/rtl/clock_gate.sv",
      "build/eco/rtl/sram_256x64.sv",
      "build/eco/rtl/top_async_flop.sv",
      "build/eco/rtl/top_resets.sv",
      "build/eco/rtl/top_ingest.sv",
      "build/eco/rtl/top_parser.sv",
      "build/eco/rtl/top_sequencer.sv",
      "build/eco/rtl/top_history.sv",
      "build/eco/rtl/top_queues.sv",
      "build/eco/rtl/top_lane_control.sv",
      "build/eco/rtl/top_status.sv",
      "build/eco/rtl/convolver.sv",
      "tb/convolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.lanes[0].partition",
    "plusargs": [
      "+test=workload",
      "+test=disabled",
      "+test=resets",
      "+test=delays",
      "+test=segments",
      "+test=enables",
      "+test=strobe",
      "+test=fifos"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/convolver_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
