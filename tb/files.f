sim/cells/AO22x2_ASAP7_75t_R.sv
sim/cells/DLLx1_ASAP7_75t_R.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
sim/cells/INVx2_ASAP7_75t_R.sv
sim/fakeram7_256x256.sv
rtl/rob_pkg.sv
rtl/rob_crc_pkg.sv
rtl/rob_ahb_bridge.sv
rtl/rob_bank.sv
rtl/rob_bitmap.sv
rtl/rob_clk_gate.sv
rtl/rob_clk_mux.sv
rtl/rob_command_pipe.sv
rtl/rob_crc32.sv
rtl/rob_deskew.sv
rtl/rob_egress.sv
rtl/rob_elastic_buffer.sv
rtl/rob_event_counter.sv
rtl/rob_flit_check.sv
rtl/rob_framer.sv
rtl/rob_gather.sv
rtl/rob_lane_rx.sv
rtl/rob_port.sv
rtl/rob_regs.sv
rtl/rob_replicator.sv
rtl/rob_reset_tree.sv
rtl/rob_rst_sync.sv
rtl/rob_scheduler.sv
rtl/rob_sram.sv
rtl/rob_sync.sv
rtl/rob_top.sv
rtl/rob_tx_queue.sv
rtl/rob_write_queue.sv
tb/rob_model.sv
tb/rob_peer.sv
tb/rob_ahb_master.sv
tb/rob_tb.sv
