# Layout hooks for laypnr

# Keep nets on a range of routing layers
proc restrict_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Match the length of nets to within a tolerance in um
proc match_net_lengths {tolerance nets} {
  set_net_routing -match_length $tolerance $nets
}

# Find an analysis corner by name
proc analysis_corner {name} {
  return [sta::find_corner $name]
}

# Run a script in the caller for every shape of a routed wire, with the shape loaded into a dbShape
proc walk_wire_shapes {wire shape script} {
  global wire_shape_walker
  if {![info exists wire_shape_walker]} {
    set wire_shape_walker [odb::dbWireShapeItr]
  }
  $wire_shape_walker begin $wire
  while {[$wire_shape_walker next $shape]} {
    uplevel 1 $script
  }
}
