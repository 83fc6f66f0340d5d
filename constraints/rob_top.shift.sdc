# CLOCKS
# Shift mode has one clock. The core and fabric clock muxes at the top and the lane clock muxes in the
# partitions all select test_clk.
create_clock -name test_clk -period 4000 [get_ports test_clk]

# UNCERTAINTY
# 3% of the period for the jitter of the test controller's clock (SDC Writer, Rule 5). Hold compares one
# edge with itself, and 8 ps covers the gap between estimated and extracted clock wiring.
set_clock_uncertainty -setup 120 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# MODE
# test_mode selects test_clk at every clock mux and opens every clock gate. scan_en makes each scan flop
# take its scan input. Both are held high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Every lane clock mux selects test_clk in shift, so the PHY's lane clocks are held low here. The
# partitions' timing views are written in functional mode and would otherwise take them for live clocks.
set_case_analysis 0 [get_ports p*_rx_clk[*]]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macro has a typical view only, so its own delays get 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# TEST CLOCK REFERENCE
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

# SCAN PORTS
# The test controller sits beside the scan ports at the west end of the north edge. A quarter of the
# period on each side leaves about 1.9 ns after uncertainty for the longest chain segment, which runs
# the length of the die to the far partition.
set_input_delay {*}$test_outside -max 1000 [get_ports scan_in[*]]
set_input_delay {*}$test_outside -min 100 [get_ports scan_in[*]]
set_output_delay {*}$test_outside -max 1000 [get_ports scan_out[*]]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# Functional ports carry nothing during shift. They get the customary 60% of the period (SDC Writer,
# Rule 2) on test_clk, so that no input or output is left untimed.
set functional_inputs [get_ports {ing_tvalid ing_tdata[*] ing_tdest[*] ing_tuser[*] ing_tlast egr0_tready
    egr1_tready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    p*_rx_data[*] p*_rx_marker[*] p*_tx_ready}]
set functional_outputs [get_ports {ing_tready egr0_tvalid egr0_tdata[*] egr0_tid[*] egr0_tlast egr1_tvalid
    egr1_tdata[*] egr1_tid[*] egr1_tlast ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq
    p*_tx_data[*] p*_tx_marker[*] p*_tx_valid}]
set_input_delay {*}$test_outside -max 2400 $functional_inputs
set_input_delay {*}$test_outside -min 100 $functional_inputs
set_output_delay {*}$test_outside -max 2400 $functional_outputs
set_output_delay {*}$test_outside -min 0 $functional_outputs

# RESETS
# The reset inputs clear reset synchronizers asynchronously, also in shift. Each keeps the bound of one
# period of its functional clock and no hold check, as in functional mode.
set_max_delay 678 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
set_max_delay 1428 -ignore_clock_latency -from [get_ports p*_rx_rst_n[*]]
set_false_path -hold -from [get_ports p*_rx_rst_n[*]]
