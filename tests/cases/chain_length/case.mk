# Chain length self-test

# Limit below the longest chain
CHAIN_SELFTEST_LIMIT := 900
