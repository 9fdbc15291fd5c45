# Macro slack self-test

# Limits above the clock period, for the functional paths and for the BIST legs and flag paths
MACRO_SELFTEST_MARGIN_PS := 2000
MACRO_SELFTEST_BIST_MARGIN_PS := 2000
