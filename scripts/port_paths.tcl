# Worst path of each port

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
}

# Bank copy that a path runs into, out of or through, or top
proc path_way {path banks} {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    foreach bank $banks {
      if {[string match $bank/* $name]} {
        return $bank
      }
    }
  }
  return top
}

# Worst path of one port and side, as {slack way clock start end}, or nothing where the port is not timed
# An input's clock is the one its delay names, and an output's the one that captures it. An input timed only by
# set_max_delay, such as a reset, takes the clock of its capturing register.
proc port_path {port direction side banks} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![finite $slack] || ($worst ne "" && $slack >= [lindex $worst 0])} {
      continue
    }
    set clock [clock_name [get_property $path startpoint_clock]]
    if {$direction eq "output" || $clock eq "-"} {
      set clock [clock_name [get_property $path endpoint_clock]]
    }
    set worst [list $slack [path_way $path $banks] $clock [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return $worst
}

# Ports of the design other than clock sources, by name
proc timed_ports {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set found {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend found $port
    }
  }
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $found]
}
