# Slice revision 3.3 sign-off configuration, 850 MHz grade
# Kept with the ECO stage that builds it, which runs at commit eecc1c5. Revision 3.3 is not delivered: it keeps the
# register handshake fault that release 3.4 mends, in which an access that rst_n cuts after the clk side has answered
# can end without PSLVERR. Release 3.4 replaces it.
include = "signoff/snoop_slice_850.limits.toml"
design = "build/eco3/designs/snoop_slice_850.json"
patience = 3

[files]
synth = "build/snoop_slice_eco3/synth.v"
def = "build/snoop_slice_eco3/final.def"
gds = "build/snoop_slice_eco3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_slice/func_850.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/snoop_slice/bist_850.sdc"]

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
# The bank's sign-off run of this grade, whose power each copy counts with
report = "build/signoff/snoop_bank_850/report.json"

# Drivers and loads of the home node, mesh stop, APB and tester
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Functional ports keep their budgets while shifting
[[timing.port]]
name = ["hn_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ms_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Test ports take 40% of their clock's period
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_enable", "scan_bypass*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In scan test the reset bypass makes the reset pins test inputs of their clocks
[[timing.port]]
name = ["rst_n", "apb_presetn"]
modes = ["shift"]
input_pct = [0.0, 40.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func", "bist"]
reason = "asynchronous pins, each released by its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in scan test the reset bypass drives each domain from its pin"

# APB handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.clk_ready", "u_bist.bist_busy", "u_bist.bist_done", "u_bist.bist_pass", "u_registers.acknowledge", "u_apb.request"]
reason = "status flags and the APB request handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_select", "u_apb.request_write", "u_apb.request_start", "u_registers.response_data", "u_registers.response_error"]
reason = "held stable while the synchronized request or acknowledge is high, but for rst_n, which clears the answer at its first edge while the APB side may still take it: the fault that release 3.4 mends"

# Scan flops and chains
[[inserted]]
hold = { scan_enable = 0, "u_bank_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the top's own segments are inserted ahead of each bank's scan inputs"

# Reserved and ignored message bits
[[allow]]
what = "constant_output"
names = ["hn_rsp_data[45]", "hn_rsp_data[46]", "hn_rsp_data[47]", "ms_qry_data[80]", "ms_qry_data[81]", "ms_qry_data[82]", "ms_qry_data[83]", "ms_qry_data[84]", "ms_qry_data[85]", "ms_qry_data[86]", "ms_qry_data[87]"]
reason = "reserved bits of the response and query formats, driven 0 as the interface specification requires"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "hn_req_data[18]", "hn_req_data[19]", "hn_req_data[20]", "hn_req_data[21]", "hn_req_data[22]", "ms_qrsp_data[14]", "ms_qrsp_data[15]"]
reason = "byte-address bits of word registers, the slice-select bits PA[10:6] that every request to this slice shares, and reserved bits of the query response, all ignored as the interface specification states"

# Power on the workload at 850 MHz, the banks' own runs of this grade included, with release 2.0's goal, which holds
# the macros' stated 57.8 mW as a fixed figure
[[goal]]
figure = "power_mw"
max = 120.3

# Against release 3.0's routed slice. The change uses spare cells that the release already holds, so nothing is
# excepted: the spare flops are already sinks of the tree, and the spare gates keep their places. The changed nets
# are routed on M2 to M4, so the layers above stay as released.
[frozen]
start = "build/snoop_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "revision 3.3 is a metal-only change: spare cell inputs move from their tie nets to functional nets"

# Metal-only change: no cell added, removed, resized or moved, and only the changed nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35
