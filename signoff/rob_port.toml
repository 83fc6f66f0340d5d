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
