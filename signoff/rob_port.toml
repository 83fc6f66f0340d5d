include = "signoff/rob_port.limits.toml"
design = "designs/rob_port.json"

[files]
synth = "build/rob_port/synth.v"
def = "build/rob_port/final.def"
gds = "build/rob_port/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rob_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_port.shift.sdc"]

# North-edge budgets, flop to flop across the partition boundary; derived in the partition's SDC.
[[timing.port]]
name = ["core_rst", "txf_valid", "txf_data*", "txf_resend", "wr_pop", "rx_next_seq*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["txf_credit", "txf_resend_credit", "wr_valid", "wr_seq*", "wr_data*", "sts_*"]
modes = ["func"]
output_ns = [-0.050, 0.260]

[[timing.port]]
name = ["tx_ready"]
modes = ["func"]
input_ns = [0.020, 0.305]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.1, 2.4]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 2.4]
output_ns = [0.0, 2.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
