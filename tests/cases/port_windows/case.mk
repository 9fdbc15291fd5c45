# Port windows self-test

# Move of every share in the functional mode's share file, in ps, and the kinds whose agreement must fail
PORT_WINDOWS_SELFTEST_SHIFT_PS := 5
PORT_WINDOWS_SELFTEST_KINDS := inputs rst_n outputs
