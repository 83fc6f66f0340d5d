include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"

[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.shift.sdc"]
