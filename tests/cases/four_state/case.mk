# Four-state self-test

# Register whose reset is removed, and the output that must then be reported unknown
FOUR_STATE_BROKEN_FILE := rtl/top/slice_egress.v
FOUR_STATE_BROKEN_REGISTER := hn_rsp_valid_reg
FOUR_STATE_BROKEN_OUTPUT := hn_rsp_valid
