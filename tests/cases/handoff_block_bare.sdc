create_clock -name clk -period 500 [get_ports clk]
set_load 4 [all_outputs]

# RESET
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
