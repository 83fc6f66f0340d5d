include = "signoff/rob_top.limits.toml"
patience = 3
design = "designs/rob_top.json"

[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "rob_port"
lef = "build/rob_port/views/rob_port.lef"
gds = "build/rob_port/final.gds"
lib = { slow = "build/rob_port/views/rob_port_slow.lib", typical = "build/rob_port/views/rob_port_typical.lib", fast = "build/rob_port/views/rob_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.shift.sdc"]

[[timing.port]]
name = ["p*_tx_ready"]
modes = ["func"]
input_ns = [0.020, 0.305]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 2.4]
output_ns = [0.0, 2.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement; the RTL ties scan_out[23:16] low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches at the ends of the top's own chains, where each chain leaves its clock domain"

[[allow]]
what = "unread_input"
names = ["ing_tlast", "ahb_htrans[0]"]
reason = "ing_tlast is accepted and not used, since flit bit 28 marks a chunk's last flit; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"
