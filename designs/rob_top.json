{
  "top": "rob_top",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_crc_pkg.sv",
    "rtl/rob_ahb_bridge.sv",
    "rtl/rob_bank.sv",
    "rtl/rob_bitmap.sv",
    "rtl/rob_clk_gate.sv",
    "rtl/rob_clk_mux.sv",
    "rtl/rob_command_pipe.sv",
    "rtl/rob_crc32.sv",
    "rtl/rob_deskew.sv",
    "rtl/rob_egress.sv",
    "rtl/rob_elastic_buffer.sv",
    "rtl/rob_event_counter.sv",
    "rtl/rob_flit_check.sv",
    "rtl/rob_framer.sv",
    "rtl/rob_gather.sv",
    "rtl/rob_lane_rx.sv",
    "rtl/rob_port.sv",
    "rtl/rob_regs.sv",
    "rtl/rob_replicator.sv",
    "rtl/rob_reset_tree.sv",
    "rtl/rob_rst_sync.sv",
    "rtl/rob_scheduler.sv",
    "rtl/rob_sram.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_top.sv",
    "rtl/rob_tx_queue.sv",
    "rtl/rob_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p0_rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p0_rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p0_rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p0_rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p0_rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p0_rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p0_rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p0_rx_clk[7]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p1_rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p1_rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p1_rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p1_rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p1_rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p1_rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p1_rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p1_rx_clk[7]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p2_rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p2_rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p2_rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p2_rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p2_rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p2_rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p2_rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p2_rx_clk[7]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p3_rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p3_rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p3_rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p3_rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p3_rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p3_rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p3_rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p3_rx_clk[7]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p4_rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p4_rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p4_rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p4_rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p4_rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p4_rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p4_rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p4_rx_clk[7]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p5_rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p5_rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p5_rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p5_rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p5_rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p5_rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p5_rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p5_rx_clk[7]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p6_rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p6_rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p6_rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p6_rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p6_rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p6_rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p6_rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p6_rx_clk[7]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p7_rx_clk[0]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p7_rx_clk[1]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p7_rx_clk[2]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p7_rx_clk[3]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p7_rx_clk[4]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p7_rx_clk[5]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p7_rx_clk[6]",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "p7_rx_clk[7]",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rob_model.sv",
  "macros": [
    "fakeram7_256x256",
    "rob_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_top.func.sdc"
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