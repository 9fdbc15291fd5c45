# Final database without fill

set database $::env(STRIP_DB)
set output $::env(STRIP_OUT)
read_db $database

# Remove the fill and decap cells, which hold no logic and are no part of the utilization
set doomed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(STRIP_CELLS) {
    if {[string match $pattern $master]} {
      lappend doomed $inst
      break
    }
  }
}
foreach inst $doomed {
  odb::dbInst_destroy $inst
}
puts "strip-fill: removed [llength $doomed] cells matching $::env(STRIP_CELLS) from $database"

write_db $output
puts "strip-fill: wrote $output"
