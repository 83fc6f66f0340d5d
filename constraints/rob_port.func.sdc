# CLOCKS
# Primary clocks only, defined ahead of everything that refers to them (SDC Writer, Rule 1). The partition
# has no generated or virtual clock. The lane clocks are asynchronous to core_clk and to each other.
# Clock groups (SDC Writer, Rule 3) would leave the crossings unbounded, so every path between these
# clocks is bounded below instead.
create_clock -name core_clk -period 678 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_clk$lane -period 1428 [get_ports "rx_clk\[$lane\]"]
}

# UNCERTAINTY
# Setup uncertainty is about 3% of each period and covers the period jitter of the clock's source (SDC
# Writer, Rule 5). Skew is not in it, because timing after the tree uses propagated clocks. Hold compares
# one edge with itself, so jitter cancels there, and 8 ps covers the gap between the estimated and the
# extracted clock wiring.
set_clock_uncertainty -setup 20 [get_clocks core_clk] ;# core PLL
set_clock_uncertainty -setup 40 [get_clocks rx_clk*]  ;# PHY clock recovery, noisier than a PLL
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds test_mode low, so the lane clock muxes pass rx_clk and test_clk clocks nothing.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CORE CLOCK REFERENCE
# Core-side budgets count from the mean clock arrival at the partition's registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# PHY RECEIVE
# The PHY launches each lane's word and marker on that lane's clock, so they are timed against the clock
# at its pin. Lane L carries rx_data[32L+31:32L] and rx_marker[4L+3:4L].
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_ports {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend lane_ports "rx_data\[[expr {32 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend lane_ports "rx_marker\[[expr {4 * $lane + $bit}]\]"
    }
    set_input_delay -clock rx_clk$lane -max 570 [get_ports $lane_ports]
    set_input_delay -clock rx_clk$lane -min 100 [get_ports $lane_ports]
}

# PHY TRANSMIT
# tx_ready is taken as the PHY's mirror image of the transmit outputs.
set transmit_outputs [get_ports {tx_data[*] tx_marker[*] tx_valid}]
set_output_delay {*}$core_outside -max 305 $transmit_outputs
set_output_delay {*}$core_outside -min 20 $transmit_outputs
set_input_delay {*}$core_outside -max 305 [get_ports tx_ready]
set_input_delay {*}$core_outside -min 20 [get_ports tx_ready]

# CORE SIDE, NORTH EDGE
# Every north-edge port runs flop to flop between this partition and the top. Top side of the budget, at
# the slow corner (Liberty and the platform's wire values):
#   top flop clock to output (DFFHQNx1, LVT)                       56 ps
#   up to 200 um to the pin (spine stage above the SRAM pair, or
#   a register in the bank channel), two BUFx4 stages of 100 um    2 x 74 ps
#   half the 120 ps clock skew allowed across the hierarchy        60 ps
# That is 264 ps, so inputs get 270 ps and the partition keeps 388 ps of the 658 ps left after
# uncertainty. Outputs see the same wire and skew plus a 50 ps setup at the far end (the SRAM's wd_in
# is the worst), so they get 260 ps. For hold, the fast-corner wire of about 60 ps does not cover the
# SRAM's 50 ps hold plus the 60 ps of skew, so outputs must arrive 50 ps after the clock (-min -50).
# Inputs may arrive with the clock (-min 0).
set north_inputs [get_ports {core_rst txf_valid txf_data[*] txf_resend wr_pop rx_next_seq[*]
    cfg_enable cfg_align_interval[*] cfg_tx_seq_load cfg_tx_seq[*]}]
set north_outputs [get_ports {txf_credit txf_resend_credit wr_valid wr_seq[*] wr_data[*] sts_*}]
set_input_delay {*}$core_outside -max 270 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 260 $north_outputs
set_output_delay {*}$core_outside -min -50 $north_outputs

# ELASTIC BUFFER CROSSINGS
# Each lane's buffer crosses its Gray write pointer into the core through rob_sync, and its reset levels
# cross both ways the same way. The read pointer stays in the core, since the lane side never needs it. Every path into a
# synchronizer's first stage is bounded to 600 ps without clock latency, so the bits of each Gray bus
# reach their synchronizer within one lane word of each other. The reset levels share this bound, which
# is tighter than the one destination period they need. The hold check is meaningless across
# asynchronous clocks and is dropped (path exceptions as in "Evaluation of domestic FPGA Gaoyun GW1N-4
# series development board, Software Part 3", Timing Path Constraints).
for {set lane 0} {$lane < 8} {incr lane} {
    set first_stages [get_pins u_lane$lane/u_buffer/*/stage1*/D]
    set_max_delay 600 -ignore_clock_latency -to $first_stages
    set_false_path -hold -to $first_stages
}

# The storage words are written on the lane clock and read on core_clk through a mux on the read pointer,
# and the core reads a word only once the write pointer that follows it has passed both synchronizer
# flops, at least two core cycles after the write. The word paths get the same 600 ps as the pointer,
# which leaves that margin untouched.
for {set lane 0} {$lane < 8} {incr lane} {
    set words [get_cells u_lane$lane/u_buffer/g_entry*held*]
    set_max_delay 600 -ignore_clock_latency -from $words -to [get_clocks core_clk]
    set_false_path -hold -from $words -to [get_clocks core_clk]
}

# LANE RESETS
# rx_rst_n[L] clears the lane's two reset synchronizers (lane side and core side) asynchronously. It gets
# the specification's 600 ps bound for asynchronous inputs, well inside one lane word, so that both views
# of a reset assert together.
set lane_resets [get_ports rx_rst_n[*]]
set_max_delay 600 -ignore_clock_latency -from $lane_resets
set_false_path -hold -from $lane_resets

# SCAN
# In functional mode scan_en stays low and the chains carry nothing, yet the enable still reaches every
# scan flop and clock gate. The scan ports are treated as asynchronous inputs and outputs with the same
# 600 ps bound, which also keeps the enable's buffer tree shallow for shift, and no hold check, since
# nothing is launched on them in this mode.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_max_delay 600 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 600 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
