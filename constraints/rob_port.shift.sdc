# CLOCKS
# Shift mode has one clock. The top's core clock mux drives test_clk into the core_clk pin, and each lane
# clock mux inside the partition selects test_clk, so test_clk is defined on both pins as one clock.
create_clock -name test_clk -period 4000 [get_ports {test_clk core_clk}]

# UNCERTAINTY
# 3% of the period for the jitter of the test controller's clock (SDC Writer, Rule 5). Hold compares one
# edge with itself, and 8 ps covers the gap between estimated and extracted clock wiring.
set_clock_uncertainty -setup 120 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# MODE
# test_mode selects test_clk at every lane clock mux and opens every clock gate. scan_en makes each scan
# flop take its scan input. Both are held high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CLOCK REFERENCE
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

# SCAN PORTS
# The top's chain wiring between partitions runs up to the length of the die, so each scan port gets the
# customary 60% of the period (SDC Writer, Rule 2) and the partition keeps 1.6 ns for its own short path
# from the pin to the first or from the last flop of a chain.
set_input_delay {*}$test_outside -max 2400 [get_ports scan_in[*]]
set_input_delay {*}$test_outside -min 100 [get_ports scan_in[*]]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out[*]]

# Each chain ends in a lockup latch that is open while the clock is low, so the last bit leaves on the
# falling edge and reaches the next partition's capturing rising edge half a period later. Of those
# 2000 ps less 120 ps uncertainty, the latch, its clock and the wire to the pin keep 680 ps, and the top's
# wiring with the next partition's own input path gets the remaining 1200 ps.
set_output_delay {*}$test_outside -max 1200 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# Functional ports carry nothing during shift. They keep the same 60% default on test_clk, so that no
# input or output is left untimed.
set functional_inputs [get_ports {core_rst tx_ready txf_valid txf_data[*] txf_resend wr_pop rx_next_seq[*] cfg_*
    rx_data[*] rx_marker[*]}]
set functional_outputs [get_ports {tx_data[*] tx_marker[*] tx_valid txf_credit txf_resend_credit wr_valid wr_seq[*]
    wr_data[*] sts_*}]
set_input_delay {*}$test_outside -max 2400 $functional_inputs
set_input_delay {*}$test_outside -min 100 $functional_inputs
set_output_delay {*}$test_outside -max 2400 $functional_outputs
set_output_delay {*}$test_outside -min 0 $functional_outputs

# LANE RESETS
# rx_rst_n[L] clears the lane's reset synchronizers asynchronously, also in shift. It keeps the 600 ps
# bound that it has in functional mode, and no hold check.
set lane_resets [get_ports rx_rst_n[*]]
set_max_delay 600 -ignore_clock_latency -from $lane_resets
set_false_path -hold -from $lane_resets

# SYNCHRONIZERS
# scan_en is held high here, so every scan flop takes SI and the D pins of the synchronizers' first
# stages capture nothing. Their D paths still come from the other clock root, whose test_clk arrives
# through a different tree, and the library checks hold on D whatever the scan enable. That hold is
# dropped for these first stages alone, as in functional mode. The scan-shift check shifts every chain
# through these stages with scan_en high and sees no bit lost.
for {set lane 0} {$lane < 8} {incr lane} {
    set_false_path -hold -to [get_pins u_lane$lane/u_buffer/*/stage1*/D]
}
