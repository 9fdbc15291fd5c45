# Picture of the cells and nets that an ECO changed

set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)
set patterns $::env(PICTURE_CELLS)
set margin $::env(PICTURE_MARGIN)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views that the DEF names
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $def

# Frame the marked cells with a margin
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set boxes {}
set count 0
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr count
      break
    }
  }
}
if {!$count} {
  error "no cell matches $patterns"
}
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($scale) - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($scale) - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($scale) + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($scale) + $margin}]
puts [format "eco-picture: %d marked cells within %.1f %.1f %.1f %.1f um" $count $x0 $y0 $x1 $y1]

# Mark the cells, and the changed nets if a list is given, and draw the frame without other wires and supplies
foreach pattern $patterns {
  select -type Inst -name $pattern -highlight 0
}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set file [open $::env(PICTURE_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    select -type Net -name $name -highlight 1
  }
  close $file
}
puts "Writing $png"
save_image -area [list $x0 $y0 $x1 $y1] -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} $png

# The marking needs the graphical session, which this script leaves itself
exit
