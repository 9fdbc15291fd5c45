# Calls that no tool has

proc planted_defined {} {
  planted_in_proc_body
}

if {[planted_in_condition] > 0} {
  planted_in_then
} elseif {1} {
  puts [planted_in_bracket]
} else {
  foreach item {1 2} {
    planted_in_foreach
  }
}
catch {planted_in_catch}
with_output_to_variable text [list planted_in_list]
switch -- $text {
  a {
    planted_in_switch
  }
  default {}
}
planted_defined
