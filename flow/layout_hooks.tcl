# Layout hook loader

# Load the layout hooks named by LAYOUT_HOOKS
# The hooks hold the commands of the layout tool that OpenROAD lacks: the clock trunk's layer and length requests,
# the corner lookup of the slack reports and the walk over a routed wire's shapes. A session that needs them and was
# not given them stops here, so that no trunk is ever routed without its rules.
proc require_layout_hooks {} {
  set hooks {restrict_net_layers match_net_lengths analysis_corner walk_wire_shapes}
  set missing {}
  foreach name $hooks {
    if {![llength [info procs $name]]} {
      lappend missing $name
    }
  }
  if {![llength $missing]} {
    return
  }
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    error "LAYOUT_HOOKS names no hook file, so [join $missing {, }] can't be called"
  }
  uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  foreach name $hooks {
    if {![llength [info procs $name]]} {
      error "the layout hooks in $::env(LAYOUT_HOOKS) define no $name"
    }
  }
  puts "Layout hooks read from $::env(LAYOUT_HOOKS)"
}
