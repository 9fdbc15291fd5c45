# Slice revision 1.1 sign-off configuration
include = "signoff/snoop_slice.limits.toml"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/snoop_slice_eco1/synth.v"
def = "build/snoop_slice_eco1/final.def"
gds = "build/snoop_slice_eco1/final.gds"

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
reason = "held stable while the synchronized request or acknowledge is high"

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

# Against release 1.0's routed slice. The ECO adds the 33 flops of the stall counter, which are new sinks of the
# clock tree, and removes the gates of the old input cones of the 66 registers whose next state changes (the
# read mux of the main-clock registers and the APB decode), which no other register reads. make eco1 lists
# those gates in build/snoop_slice_eco1/eco1_removed.txt.
[frozen]
start = "build/snoop_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the stall counter's flops are new clock sinks, and the old input cones of the changed registers are removed with their last load"
except = [
  "u_registers.stall_count*", "u_registers.stalled*",
  "_10095_", "_10110_", "_10120_", "_10121_", "_10122_", "_10124_", "_10125_", "_10127_", "_10128_", "_10129_",
  "_10131_", "_10134_", "_10135_", "_10136_", "_10139_", "_10140_", "_10141_", "_10144_", "_10160_", "_10161_",
  "_10166_", "_10169_", "_10170_", "_10172_", "_10174_", "_10175_", "_10177_", "_10178_", "_10182_", "_10185_",
  "_10188_", "_10189_", "_10192_", "_10196_", "_10198_", "_10199_", "_10201_", "_10202_", "_10203_", "_10205_",
  "_10206_", "_10207_", "_10211_", "_10213_", "_10214_", "_10217_", "_10219_", "_10220_", "_10222_", "_10223_",
  "_10224_", "_10226_", "_10227_", "_10229_", "_10230_", "_10231_", "_10233_", "_10234_", "_10235_", "_10237_",
  "_10238_", "_10240_", "_10241_", "_10242_", "_10244_", "_10245_", "_10246_", "_10248_", "_10249_", "_10251_",
  "_10252_", "_10253_", "_10255_", "_10305_", "_10310_", "_10311_", "_10312_", "_10313_", "_10314_", "_10315_",
  "_10316_", "_10317_", "_10318_", "_10319_", "_10320_", "_10321_", "_10322_", "_10323_", "_10324_", "_10325_",
  "_10326_", "_10327_", "_10328_", "_10329_", "_10330_", "_10331_", "_10332_", "_10333_", "_10334_", "_10335_",
  "_10336_", "_10337_", "_10338_", "_10339_", "_10340_", "_10341_", "_10342_", "_10343_", "_10344_", "_10345_",
  "_10346_", "_10347_", "_10348_", "_10349_", "_10350_", "_10351_", "_10352_", "_10353_", "_10354_", "_10355_",
  "_10356_", "_10357_", "_10358_", "_10359_", "_10360_", "_10361_", "_10362_", "_10363_", "_10364_", "_10365_",
  "_10366_", "_10367_", "_10368_", "_10369_", "_10370_", "_10371_", "_10372_", "_10373_", "_10374_", "_10375_",
  "_10376_", "_10377_", "_10378_", "_10379_", "_10380_", "_10381_", "_10382_", "_10383_", "_10384_", "_10385_",
  "_10386_", "_10387_", "_10388_", "_10389_", "_10390_", "_10391_", "_10392_", "_10393_", "_10394_", "_10767_",
  "_10768_", "_10769_", "_10770_", "_10771_", "_10772_", "_10773_", "_12343_", "_12432_", "_12452_", "_12645_",
  "_12656_", "_12657_", "_12658_", "rebuffer3652", "rebuffer3665", "rebuffer3666", "rebuffer3667", "rebuffer3668",
  "rebuffer3669", "rebuffer3925", "rebuffer4208", "rebuffer4238", "rebuffer4243", "rebuffer4244"
]

# Size of the ECO: the trial ECO's figures plus 10%, for the router's moves of neighbouring nets and clock trunks
# and for a cone copied again after a change of synthesis (trial: 362 cells added, 184 removed, 978 nets rerouted)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 205

[[goal]]
figure = "nets_rerouted"
max = 1080
