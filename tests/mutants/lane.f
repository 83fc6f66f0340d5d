rob_pkg.sv
INVx2_ASAP7_75t_R.sv
AO22x2_ASAP7_75t_R.sv
ICGx1_ASAP7_75t_R.sv
rob_clk_mux.sv
rob_clk_gate.sv
rob_sync.sv
rob_rst_sync.sv
rob_elastic_buffer.sv
rob_elastic_buffer_mutant.sv
rob_lane_rx.sv
rob_lane_rx_mutant.sv
lane_miter.sv
