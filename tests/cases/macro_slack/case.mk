# Macro slack self-test

# Limit above the clock period
MACRO_SELFTEST_MARGIN_PS := 2000
