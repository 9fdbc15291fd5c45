# Timing repair stage

source flow/common.tcl
source flow/scan.tcl
open_stage 5_global_place
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $results/reports

# Limit fanout in the flow alone, so that scan enable and other wide nets get buffer trees
set_max_fanout $max_fanout [current_design]

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell
if {[file exists flow/$design/repair.tcl]} {
  source flow/$design/repair.tcl
}
repair_design

# Check that scan enable now drives a tree
set enable_loads [llength [[port_net scan_enable] getITerms]]
puts "Scan enable drives $enable_loads pins from its port"
if {$enable_loads > $max_fanout} {
  error "scan enable drives $enable_loads pins, over the fanout limit of $max_fanout"
}

# Repair setup at the slow corner
# Keep the port buffers at the top, where removing one from a short input path leaves a port unbuffered
if {$keep_port_buffers} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $setup_margin
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/reports/6_repair_setup.rpt
connect_supplies

save_stage 6_repair
