# Bank partition sign-off configuration, 850 MHz grade
include = "signoff/snoop_bank_850.limits.toml"
design = "designs/snoop_bank_850.json"
patience = 2

[files]
synth = "build/snoop_bank/synth.v"
def = "build/snoop_bank/final.def"
gds = "build/snoop_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_bank/func_850.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/snoop_bank/bist_850.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# Drivers and loads: top flops and channel repeaters drive the bank's ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets at 1.176 ns, as the constraints set them (specification, Release 3.2)
[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.753]
output_ns = [0.0, 0.839]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan flops and chains
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Power on the workload at 850 MHz, with release 2.0's goal, which holds the macros' stated 13.2 mW as a fixed figure
[[goal]]
figure = "power_mw"
max = 26.0
