# Slice top-level sign-off configuration
include = "signoff/snoop_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/snoop_slice/synth.v"
def = "build/snoop_slice/final.def"
gds = "build/snoop_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/snoop_slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_slice/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "snoop_bank"
lef = "build/snoop_bank/snoop_bank.lef"
gds = "build/snoop_bank/final.gds"
lib = { slow = "build/snoop_bank/snoop_bank_ss.lib", typical = "build/snoop_bank/snoop_bank_tt.lib", fast = "build/snoop_bank/snoop_bank_ff.lib" }
