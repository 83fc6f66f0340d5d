[tasks]
trace
proof4
proof16

[options]
multiclock on
trace: mode bmc
trace: depth 40
trace: expect fail
proof4: mode prove
proof16: mode prove

[engines]
trace: smtbmc yices
proof4: abc pdr
proof16: abc pdr

[script]
trace: read_slang --top lane_miter -G DEPTH=4 -f lane.f
proof4: read_slang --top lane_miter -G DEPTH=4 -G OUTSIDE_FULL=1 -f lane.f
proof16: read_slang --top lane_miter -G OUTSIDE_FULL=1 -f lane.f
prep -top lane_miter
setundef -zero -init

[files]
lane.f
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
