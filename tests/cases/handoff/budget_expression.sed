# Give the reset budget as an expression, which the budget table must refuse rather than misread
s/^set reset_budget \([0-9][0-9]*\)$/set reset_budget [expr {\1 + 10}]/
