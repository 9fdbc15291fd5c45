# Output port removal

# Turn an output port of a flat netlist's top module into an inner wire, so that the equivalence check leaves it out.
lassign $argv module port source target
set channel [open $source]
set text [read $channel]
close $channel

# Find the module header
set start [string first "module $module" $text]
if {$start < 0} {
  puts stderr "drop_port: no module $module in $source"
  exit 1
}
set end [string first ";" $text $start]
set header [string range $text $start $end]

# Take the port out of the header
set open [string first "(" $header]
set close [string last ")" $header]
set ports {}
foreach item [split [string range $header [expr {$open + 1}] [expr {$close - 1}]] ,] {
  set item [string trim $item]
  if {$item ne $port && $item ne "\\$port"} {
    lappend ports $item
  }
}
set trimmed "[string range $header 0 $open][join $ports {, }][string range $header $close end]"
if {[llength $ports] == [llength [split [string range $header [expr {$open + 1}] [expr {$close - 1}]] ,]]} {
  puts stderr "drop_port: $port is not in the header of $module"
  exit 1
}

# Declare it as a wire
set name [string map {\\ \\\\} $port]
set body [string range $text [expr {$end + 1}] end]
set pattern [string map [list PORT $name] {output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?PORT\s*;)}]
if {![regsub $pattern $body {wire \1} body]} {
  puts stderr "drop_port: no output declaration of $port in $module"
  exit 1
}
set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$trimmed$body"
close $channel
puts "drop_port: $port of $module is a wire in $target"
