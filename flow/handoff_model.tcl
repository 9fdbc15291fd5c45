# Timing model of one mode and corner

set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set mode_sdc $::env(HANDOFF_SDC)
set lib_path $::env(HANDOFF_LIB_OUT)
set library ${design}_${mode}_$corner

proc progress {text} {
  global design mode corner
  puts "handoff-model $design $mode $corner: $text"
  flush stdout
}

# Read the routed netlist with sign-off's parasitics, one corner only
# With several corners loaded, the fast model would get the slow corner's clock-to-output.
progress "reading $netlist and $spef"
source [file join [file dirname [info script]] handoff_read.tcl]

# Read the mode's sign-off constraints without port drivers, whose delay would otherwise go into every arc
progress "reading $mode_sdc"
set ::clock_tree_built 1
set ::skip_port_drivers 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Time as sign-off does
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because the timer keeps each net's reduced model from before the loads were set
read_spef $spef
progress [format "setup WNS %.2f ps, hold WNS %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model under a temporary name, so that a session that stops leaves none
write_timing_model -library_name $library -cell_name $design $lib_path.tmp
file rename -force $lib_path.tmp $lib_path
progress "wrote $lib_path"
