{
  "top": "convolver",
  "files": [
    "rtl/convolver_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/top_async_flop.sv",
    "rtl/top_resets.sv",
    "rtl/lane_gain_ring.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_segment.sv",
    "rtl/lane_output_fifo.sv",
    "rtl/lane_output.sv",
    "rtl/lane.sv",
    "rtl/top_ingest.sv",
    "rtl/top_parser.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_history.sv",
    "rtl/top_queues.sv",
    "rtl/top_lane_control.sv",
    "rtl/top_status.sv",
    "rtl/convolver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.822
    },
    {
      "port": "in_clk",
      "period_ns": 3.255,
      "target_ns": 2.9593
    },
    {
      "port": "lane_clk0",
      "period_ns": 8.138,
      "target_ns": 7.3982
    },
    {
      "port": "lane_clk1",
      "period_ns": 8.138,
      "target_ns": 7.3982
    },
    {
      "port": "lane_clk2",
      "period_ns": 8.138,
      "target_ns": 7.3982
    },
    {
      "port": "lane_clk3",
      "period_ns": 8.138,
      "target_ns": 7.3982
    },
    {
      "port": "lane_clk4",
      "period_ns": 8.138,
      "target_ns": 7.3982
    },
    {
      "port": "lane_clk5",
      "period_ns": 8.138,
      "target_ns": 7.3982
    },
    {
      "port": "lane_clk6",
      "period_ns": 8.138,
      "target_ns": 7.3982
    },
    {
      "port": "lane_clk7",
      "period_ns": 8.138,
      "target_ns": 7.3982
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "in_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "convolver_tb",
    "files": [
      "tb/convolver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=clear_mask",
      "+test=workload +clocks=grade"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/convolver_model.py",
  "macros": [
    "fakeram_256x64",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/convolver/settings.tcl",
    "sdc": [
      "constraints/convolver_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Briggs, OFDM Physical Layer Architecture and Real-Time Multi-Path Fading Channel Emulation for the 3GPP LTE Downlink (2012), chapter 7"
    ]
  }
}
