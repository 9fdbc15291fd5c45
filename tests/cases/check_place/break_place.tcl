# Deliberately broken placement

source flow/common.tcl
open_stage 5_global_place
set block [ord::get_db_block]
set expected [open $::env(BROKEN_EXPECT) w]

# Slide the second macro onto the first
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
lassign [$first getLocation] x y
$second setLocation $x $y
$second setPlacementStatus FIRM
puts $expected macro_overlap/[$second getName]
puts "Planted: [$second getName] onto [$first getName]"

# Cut one cell's supply pin off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL"} {
    $iterm disconnect
    puts "Planted: [$inst getName]/VDD disconnected"
    break
  }
}
puts $expected supplies_connected

# Add a constraint that matches nothing
set sdc $::env(BROKEN_SDC)
set out [open $sdc w]
foreach file $flow_sdc {
  puts $out "source $file"
}
puts $out "set_false_path -through \[get_pins no_such_instance/A\]"
close $out
puts $expected unmatched_constraint
close $expected

file mkdir [file dirname $::env(BROKEN_DB)]
write_db $::env(BROKEN_DB)
