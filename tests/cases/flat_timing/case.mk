# Flat timing self-test

# Slack limit that setup and hold must miss in functional mode at SS
FLAT_SELFTEST_SLACK_LIMIT := 100

# Clock insertion limit that the top's and every copy's registers must miss at SS
FLAT_SELFTEST_INSERTION_PS := 100

# Pins that the doctored case analyses name, and the faults that must be reported
FLAT_SELFTEST_MISSING_PINS := bist_mode_missing active_missing
FLAT_SELFTEST_FAULTS := constraints/match setup/func/SS hold/func/SS \
  budget/u_bank_nw budget/u_bank_ne budget/u_bank_sw budget/u_bank_se \
  clock_insertion/top clock_insertion/u_bank_nw clock_insertion/u_bank_ne clock_insertion/u_bank_sw clock_insertion/u_bank_se
