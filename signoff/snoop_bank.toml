# Bank partition sign-off configuration
include = "signoff/snoop_bank.limits.toml"
design = "designs/snoop_bank.json"
patience = 2

[files]
synth = "build/snoop_bank/synth.v"
def = "build/snoop_bank/final.def"
gds = "build/snoop_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_bank/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/snoop_bank/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]
