# Gate-level synthesis

lassign $argv top out_dir threads slvt_limit_pct file_list_path
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count $threads
puts "synth: $top into $out_dir, $threads threads"

# Read the slow corner in three thresholds, cells first so that they set ps and fF
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $nldm/$macro.lib
}

# Read the cell and macro outlines and the wire figures
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar flops without a scan twin, latches, scan flops and clock gates (the scan swap and the RTL place those),
# and the weak cells that the platform bars against congestion
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name and polarity, so that register-by-register checks against the RTL can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL in the order of the file list
set file_list [open $file_list_path]
set sources {}
foreach line [split [read $file_list] \n] {
  set entry [string trim $line]
  if {$entry eq "" || [string match "#*" $entry] || [string match "//*" $entry]} continue
  if {$top eq "snoop_bank" && [string match rtl/top/* $entry]} continue
  lappend sources $entry
}
close $file_list
if {$top eq "snoop_slice"} {
  read_rtl -top snoop_slice -blackbox snoop_bank {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
link_design

# Keep every instantiated clock gate, also one that the RTL holds open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Constrain for the functional clock with every test control free
read_sdc -read_dir /opt/signoff constraints/$top/flow.sdc

# Build with a late derate 5% above the layout's, so that placement starts with some margin
set_timing_derate -late -cell_delay 1.10

# Keep 60 ps of setup slack on the paths into and out of the macros, as the specification asks
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
puts "synth: [llength $macros] macros"
if {[llength $macros]} {
  set_path_margin 60 -to [get_pins -of_objects $macros -filter "direction == input"]
  set_path_margin 60 -from $macros
}

# Hold the top's side of each functional bank path to the bank's port budgets, less the 210 ps of channel wire and
# 30 ps of clock offset that the layout keeps
if {$top eq "snoop_slice"} {
  source constraints/snoop_bank/flow_budgets.sdc
  set channel 240
  set banks [get_cells u_bank_*]
  set bank_pins [get_pins -of_objects $banks]
  set other_pins [get_pins -of_objects $banks -filter "name =~ scan_* || name == test_mode || name == clk || name == rst_n"]
  set bank_pins [delete_from_list $bank_pins $other_pins]
  set bank_inputs [get_pins $bank_pins -filter "direction == input"]
  set bank_outputs [get_pins $bank_pins -filter "direction == output"]
  puts "synth: [llength $bank_inputs] bank inputs and [llength $bank_outputs] bank outputs held to their budgets"
  set_max_delay [expr {$input_budget - $channel}] -to $bank_inputs
  set_max_delay [expr {$reset_budget - $channel}] -to [get_pins u_bank_*/rst_n]
  set_max_delay [expr {$output_budget - $channel}] -from $bank_outputs
}

# Build, keeping the inner stages for the equivalence check
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv

# Count cells, flops and threshold flavors
set total 0
set flops 0
set slvt 0
set blocks 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master] || $master eq "snoop_bank"} {
    incr blocks
    continue
  }
  incr total
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set slvt_pct [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [format "%s: %d cells, %d flops, %d macros or blocks, SLVT %d (%.1f%%)" $top $total $flops $blocks $slvt $slvt_pct]
puts "synth: $summary"
set counts [open $out_dir/synth_counts.txt w]
puts $counts $summary
close $counts

# Refuse a netlist over the SLVT share
if {$slvt_pct > $slvt_limit_pct} {
  puts "synth: FAIL, SLVT share [format %.1f $slvt_pct]% is over $slvt_limit_pct%"
  exit 1
}

write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
