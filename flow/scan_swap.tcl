# Scan flop swap stage

source flow/common.tcl
source flow/scan.tcl
open_stage 3_power_grid

# Swap each flop that scan takes for its twin, with scan enable on SE
set scan_enable [port_net scan_enable]
set count 0
foreach inst [scan_candidates] {
  swap_flop $inst $scan_enable
  incr count
}
connect_supplies
puts "Swapped $count flops for scan flops"

save_stage 4_scan_swap
