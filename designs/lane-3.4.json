{
  "top": "lane",
  "files": [
    "rtl/convolver_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_gain_ring.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_segment.sv",
    "rtl/lane_output_fifo.sv",
    "rtl/lane_output.sv",
    "rtl/lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.822
    },
    {
      "port": "lane_clk",
      "period_ns": 8.138,
      "target_ns": 7.3982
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
      "rtl/sram_256x64.sv",
      "rtl/top_async_flop.sv",
      "rtl/top_resets.sv",
      "rtl/top_ingest.sv",
      "rtl/top_parser.sv",
      "rtl/top_sequencer.sv",
      "rtl/top_history.sv",
      "rtl/top_queues.sv",
      "rtl/top_lane_control.sv",
      "rtl/top_status.sv",
      "rtl/convolver.sv",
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
      "+test=fifos",
      "+test=full",
      "+test=restart",
      "+test=workload +clocks=grade"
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
