# Bank constraints with cut budgets and a case analysis on a missing pin
s/^set input_budget .*/set input_budget 100/
s/^set output_budget .*/set output_budget 1100/
$a\
set_case_analysis 1 [get_pins {u_bist.active_missing$*/QN}]
