# Flat timing self-test

# Slack limit that setup and hold must miss in functional mode at SS
FLAT_SELFTEST_SLACK_LIMIT := 100

# Pins that the doctored case analyses name, and the faults that must be reported
FLAT_SELFTEST_MISSING_PINS := bist_mode_missing active_missing
FLAT_SELFTEST_FAULTS := constraints/match setup/func/SS hold/func/SS \
  budget/u_bank_nw budget/u_bank_ne budget/u_bank_sw budget/u_bank_se
