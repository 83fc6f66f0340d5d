create_clock -name core_clk -period 150 [get_ports core_clk]
create_clock -name rx_clk0 -period 140 [get_ports {rx_clk[0]}]
set_input_delay -clock rx_clk0 0 [get_ports lane_in]
set_input_delay -clock core_clk 0 [get_ports d_in]
set_output_delay -clock core_clk 0 [all_outputs]

set_max_delay 600 -ignore_clock_latency -to [get_pins sync_stage1/D]
set_false_path -hold -to [get_pins sync_stage1/D]
set_false_path -hold -from [get_ports lane_in]
