# Slice constraints with a case analysis on a missing pin
s/u_bist\.bist_mode\$/u_bist.bist_mode_missing$/
