# The lane clocks' 140 ps period leaves 10 ps between some of their edges and the core clock's, so the
# partitions' lane crossings fail unless their exceptions reach into both instances.
create_clock -name core_clk -period 150 [get_ports core_clk]
create_clock -name p0_rx_clk0 -period 140 [get_ports {p0_rx_clk[0]}]
create_clock -name p1_rx_clk0 -period 140 [get_ports {p1_rx_clk[0]}]

set_input_delay -clock core_clk 30 [get_ports d_in]
set_input_delay -clock p0_rx_clk0 0 [get_ports {lane_data[0]}]
set_input_delay -clock p1_rx_clk0 0 [get_ports {lane_data[1]}]
set_output_delay -clock core_clk 0 [all_outputs]
