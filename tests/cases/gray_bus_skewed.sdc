create_clock -name rx_clk0 -period 1428 [get_ports rx_clk]
create_clock -name core_clk -period 678 [get_ports core_clk]
set_max_delay 600 -ignore_clock_latency -to [get_pins */u_buffer/u_write_ptr_sync/stage1*/D]
set_false_path -hold -to [get_pins */u_buffer/u_write_ptr_sync/stage1*/D]
