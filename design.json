{
  "top": "davangere_map",
  "files": [
    "rtl/davangere_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x34.sv",
    "rtl/rx_front.sv",
    "rtl/transcoder.sv",
    "rtl/gray_fifo.sv",
    "rtl/lane_buffer.sv",
    "rtl/gmp_mapper.sv",
    "rtl/gearbox.sv",
    "rtl/config_receiver.sv",
    "rtl/status_responder.sv",
    "rtl/lane.sv",
    "rtl/output_calendar.sv",
    "rtl/register_file.sv",
    "rtl/davangere_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_otn",
      "period_ns": 0.916,
      "target_ns": 0.916
    },
    {
      "port": "clk_rx0",
      "period_ns": 2.034,
      "target_ns": 2.034
    },
    {
      "port": "clk_rx1",
      "period_ns": 2.034,
      "target_ns": 2.034
    },
    {
      "port": "clk_rx2",
      "period_ns": 2.034,
      "target_ns": 2.034
    },
    {
      "port": "clk_rx3",
      "period_ns": 2.034,
      "target_ns": 2.034
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_otn_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_davangere_map",
    "files": [
      "tb/tb_davangere_map.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=reset_each",
      "+test=reset_all",
      "+test=outage",
      "+test=errors",
      "+test=registers",
      "+test=min_depth",
      "+test=slots",
      "+test=calendar",
      "+test=stopped_clock",
      "+test=otn_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/davangere_model.py",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
