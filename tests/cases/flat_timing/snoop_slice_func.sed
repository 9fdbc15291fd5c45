# Slice constraints with a case analysis on a missing pin
$a\
set_case_analysis 1 [get_pins {u_bist.bist_mode_missing$*/QN}]
