# Slice port buffers

# Hold the port buffers across the banks where legalization put them, on the band edge. Repair after the clock tree
# otherwise moves some of them into the channels, away from the straight wire across the bank.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
    incr held
  }
}
puts "Held $held port buffers in place"
