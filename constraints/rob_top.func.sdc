# CLOCKS
# Primary clocks only, defined ahead of everything that refers to them (SDC Writer, Rule 1): the core
# clock, the 64 lane clocks (p<P>_rx_clk<L> on pin p<P>_rx_clk[L]) and the fabric clock. All of them are
# asynchronous to each other. Clock groups (SDC Writer, Rule 3) would leave the crossings unbounded, so
# every path between these clocks is bounded below instead.
create_clock -name core_clk -period 678 [get_ports core_clk]
for {set port 0} {$port < 8} {incr port} {
    for {set lane 0} {$lane < 8} {incr lane} {
        create_clock -name p${port}_rx_clk$lane -period 1428 [get_ports "p${port}_rx_clk\[$lane\]"]
    }
}
create_clock -name fab_clk -period 2000 [get_ports fab_clk]

# UNCERTAINTY
# Setup uncertainty is about 3% of each period and covers the period jitter of the clock's source (SDC
# Writer, Rule 5). Skew is not in it, because timing after the tree uses propagated clocks. Hold compares
# one edge with itself, so jitter cancels there, and 8 ps covers the gap between the estimated and the
# extracted clock wiring.
set_clock_uncertainty -setup 20 [get_clocks core_clk] ;# core PLL
set_clock_uncertainty -setup 40 [get_clocks p*_rx_clk*] ;# PHY clock recovery, noisier than a PLL
set_clock_uncertainty -setup 60 [get_clocks fab_clk] ;# SoC fabric clock network
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds test_mode low, so the core and fabric clock muxes, and the lane clock muxes in
# the partitions, pass their functional clocks and test_clk clocks nothing.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macro has a typical view only, so its own delays get 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# CLOCK REFERENCES
# Port budgets count from the mean clock arrival at the top's registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# INGRESS AND EGRESS
set stream_inputs [get_ports {ing_tvalid ing_tdata[*] ing_tdest[*] ing_tuser[*] ing_tlast egr0_tready egr1_tready}]
set stream_outputs [get_ports {ing_tready egr0_tvalid egr0_tdata[*] egr0_tid[*] egr0_tlast
    egr1_tvalid egr1_tdata[*] egr1_tid[*] egr1_tlast}]
set_input_delay {*}$core_outside -max 340 $stream_inputs
set_input_delay {*}$core_outside -min 25 $stream_inputs
set_output_delay {*}$core_outside -max 340 $stream_outputs
set_output_delay {*}$core_outside -min 25 $stream_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 100 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 100 $ahb_outputs

# PHY RECEIVE
# The PHY launches each lane's word and marker on that lane's clock, so they are timed against the clock
# at its pin. Lane L of port P carries pP_rx_data[32L+31:32L] and pP_rx_marker[4L+3:4L].
for {set port 0} {$port < 8} {incr port} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set lane_ports {}
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend lane_ports "p${port}_rx_data\[[expr {32 * $lane + $bit}]\]"
        }
        for {set bit 0} {$bit < 4} {incr bit} {
            lappend lane_ports "p${port}_rx_marker\[[expr {4 * $lane + $bit}]\]"
        }
        set_input_delay -clock p${port}_rx_clk$lane -max 570 [get_ports $lane_ports]
        set_input_delay -clock p${port}_rx_clk$lane -min 100 [get_ports $lane_ports]
    }
}

# PHY TRANSMIT
# pP_tx_ready is taken as the PHY's mirror image of the transmit outputs.
set transmit_outputs [get_ports {p*_tx_data[*] p*_tx_marker[*] p*_tx_valid}]
set_output_delay {*}$core_outside -max 305 $transmit_outputs
set_output_delay {*}$core_outside -min 20 $transmit_outputs
set_input_delay {*}$core_outside -max 305 [get_ports p*_tx_ready]
set_input_delay {*}$core_outside -min 20 [get_ports p*_tx_ready]

# REGISTER BLOCK CROSSINGS
# An access crosses from the AHB bridge (fab_clk) to the core-side register file by a four-phase
# handshake. The request level enters the core side through rob_sync, and the address, write flag and
# write data are held stable from the request until the acknowledge, so every path from fab_clk into
# u_regs is either the request or a word that settles under it. They are bounded to one core period,
# which the two synchronizer flops of the request cover with a cycle to spare. The hold check across
# asynchronous clocks is dropped (path exceptions as in "Evaluation of domestic FPGA Gaoyun GW1N-4
# series development board, Software Part 3", Timing Path Constraints).
# Registers are matched by the DFF in their netlist names, so that gate inputs named D are left out.
set core_side [get_pins {u_regs/*DFF*/D u_regs/*/*DFF*/D}]
set_max_delay 678 -ignore_clock_latency -from [get_clocks fab_clk] -to $core_side
set_false_path -hold -from [get_clocks fab_clk] -to $core_side

# The acknowledge, read data and error flag come back the same way and are bounded to one fabric period.
# The interrupt level and the core reset seen by the bridge also enter u_ahb through rob_sync.
set fabric_side [get_pins {u_ahb/*DFF*/D u_ahb/*/*DFF*/D}]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_side
set_false_path -hold -from [get_clocks core_clk] -to $fabric_side

# RESETS
# The three reset inputs clear reset synchronizers asynchronously: core_rst_n the core one, fab_rst_n the
# fabric one, and pP_rx_rst_n[L] the lane and core synchronizers of lane L in partition P. Each is
# bounded to one period of the clock it resets, so the reset asserts within one cycle everywhere.
set_max_delay 678 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
set_max_delay 1428 -ignore_clock_latency -from [get_ports p*_rx_rst_n[*]]
set_false_path -hold -from [get_ports p*_rx_rst_n[*]]

# SCAN
# In functional mode scan_en stays low and the chains carry nothing, yet the enable still reaches every
# scan flop and clock gate. The scan ports keep half a test clock period as a bound so that the enable
# tree and the chain ends stay within what shift needs, and no hold check, since nothing is launched on
# them in this mode.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_max_delay 2000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# PARTITION CHAIN LINKS
# Six chains of a partition are joined into one at the top (u_portP/scan_out[c] to u_portP/scan_in[c+1]).
# The links out of lanes 0 to 4 and 6 leave a lane's lockup latch and enter the next lane's chain, and
# the link out of lane 7 enters the first core chain, so in functional mode they cross between unrelated
# clocks (lane 7 to core was timed against a 6 ps gap between the 1428 and 678 ps edges). The links
# between the core chains (into scan_in[9] to [11]) stay on core_clk, but leave a lockup latch that opens
# on the falling edge, so they were timed as half-cycle paths and missed by 150 ps at placement. None of
# the links carries anything in this mode: each scan_in of the partition reaches only scan inputs of its
# scan flops, whose scan enable is scan_en, held low here (checks/scan_links.py proves this on the
# partition netlist). Each link is bounded to one core period from the launching clock pin with no hold
# check (path exceptions as in "Evaluation of domestic FPGA Gaoyun GW1N-4 series development board,
# Software Part 3", Timing Path Constraints). The shift mode times every link on test_clk.
set chain_links [get_pins {u_port*/scan_in[1] u_port*/scan_in[2] u_port*/scan_in[3] u_port*/scan_in[4]
    u_port*/scan_in[5] u_port*/scan_in[7] u_port*/scan_in[8] u_port*/scan_in[9] u_port*/scan_in[10]
    u_port*/scan_in[11]}]
set_max_delay 678 -ignore_clock_latency -through [get_pins u_port*/scan_out[*]] -through $chain_links
set_false_path -hold -through [get_pins u_port*/scan_out[*]] -through $chain_links
