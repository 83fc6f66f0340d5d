kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 8.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["p*_rx_clk*"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = ["p*_rx_data*", "p*_rx_marker*"]
modes = ["func"]
input_ns = [0.100, 0.570]
against = "pin"

[[timing.port]]
name = ["p*_tx_data*", "p*_tx_marker*", "p*_tx_valid"]
modes = ["func"]
output_ns = [0.020, 0.305]

[[timing.port]]
name = ["ing_*", "egr*"]
modes = ["func"]
input_ns = [0.025, 0.340]
output_ns = [0.025, 0.340]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.100, 1.000]
output_ns = [0.100, 1.000]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_egress_flits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_ingress_flits_per_cycle"
min = 1.0

# Outline frozen with the RTL: 1,500 x 250 um
[[goal]]
figure = "die_area_um2"
max = 375000
