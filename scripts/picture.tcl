# Layout picture

set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)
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

# Draw the whole die at a fixed width, without the supply nets that would cover the placement
puts "Writing $png"
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
