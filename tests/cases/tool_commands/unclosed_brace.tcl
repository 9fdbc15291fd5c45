# Proc left open

proc unfinished {} {
  puts "never closed"
