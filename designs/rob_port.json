{
  "top": "rob_port",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_crc_pkg.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_rst_sync.sv",
    "rtl/rob_clk_mux.sv",
    "rtl/rob_clk_gate.sv",
    "rtl/rob_crc32.sv",
    "rtl/rob_elastic_buffer.sv",
    "rtl/rob_lane_rx.sv",
    "rtl/rob_deskew.sv",
    "rtl/rob_flit_check.sv",
    "rtl/rob_write_queue.sv",
    "rtl/rob_tx_queue.sv",
    "rtl/rob_framer.sv",
    "rtl/rob_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "test_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/rob_ahb_bridge.sv",
      "rtl/rob_bank.sv",
      "rtl/rob_bitmap.sv",
      "rtl/rob_command_pipe.sv",
      "rtl/rob_egress.sv",
      "rtl/rob_event_counter.sv",
      "rtl/rob_gather.sv",
      "rtl/rob_regs.sv",
      "rtl/rob_replicator.sv",
      "rtl/rob_reset_tree.sv",
      "rtl/rob_scheduler.sv",
      "rtl/rob_sram.sv",
      "rtl/rob_top.sv",
      "tb/rob_model.sv",
      "tb/rob_peer.sv",
      "tb/rob_ahb_master.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=broadcast",
      "+test=order",
      "+test=window",
      "+test=skew",
      "+test=marker_loss",
      "+test=errors",
      "+test=reorder",
      "+test=core_reset",
      "+test=side_resets",
      "+test=registers",
      "+test=resend"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rob_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_port.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}