# Scan shift self-test

# Chain whose bank segment gets a scan input tied low
SCAN_SHIFT_BROKEN_CHAIN := 5
