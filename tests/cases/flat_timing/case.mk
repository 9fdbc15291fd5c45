# Flat timing self-test

# Slack limit that setup, hold, the flag paths and both macro input mux legs must miss in functional mode at SS, in
# either grade: above the worst setup slack at 1.176 ns and the worst hold slack of the flags and of both legs
FLAT_SELFTEST_SLACK_LIMIT := 320

# Clock insertion limit that the top's and every copy's registers must miss at SS
FLAT_SELFTEST_INSERTION_PS := 100

# Input budget of the doctored bank constraints, which every copy's bist_mode port must miss
FLAT_SELFTEST_INPUT_BUDGET := 100

# Reference register that the doctored reading of the slice alone names for clk, about 45 ps before the one that
# sign-off picks, and the shift of every apb_pclk port's slack in that reading
FLAT_SELFTEST_REFERENCE := u_ingress.held_data[3]$$_DFFE_PP_/CLK
FLAT_SELFTEST_SHIFT_PS := 5

# Pins that the doctored case analyses name, and the faults that must be reported
FLAT_SELFTEST_MISSING_PINS := bist_mode_missing active_missing
FLAT_SELFTEST_FAULTS := constraints/match setup/func/SS hold/func/SS \
  slice_ports/clk/func/SS slice_ports/apb_pclk/func/SS flags/func/SS mux_legs/functional/func/SS mux_legs/bist/func/SS \
  budget/u_bank_nw budget/u_bank_ne budget/u_bank_sw budget/u_bank_se \
  bist_mode/u_bank_nw bist_mode/u_bank_ne bist_mode/u_bank_sw bist_mode/u_bank_se \
  clock_insertion/top clock_insertion/u_bank_nw clock_insertion/u_bank_ne clock_insertion/u_bank_sw clock_insertion/u_bank_se
