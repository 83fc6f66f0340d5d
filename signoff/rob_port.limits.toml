kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = ["rx_data*", "rx_marker*"]
modes = ["func"]
input_ns = [0.100, 0.570]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_marker*", "tx_valid"]
modes = ["func"]
output_ns = [0.020, 0.305]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Outline frozen with the RTL: 178.0 x 70.47 um, for 68% utilization
[[goal]]
figure = "die_area_um2"
max = 12550
