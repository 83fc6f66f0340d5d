create_clock -name core_clk -period 678 [get_ports core_clk]
create_clock -name p0_rx_clk0 -period 1428 [get_ports {p0_rx_clk[0]}]
create_clock -name p1_rx_clk0 -period 1428 [get_ports {p1_rx_clk[0]}]
