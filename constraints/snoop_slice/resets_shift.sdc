# Slice resets in scan test

# test_mode selects the reset bypass, so each reset pin drives its domain directly and is a test input of its clock
# with the test budget
set_input_delay {*}$clk_arrival -max $test_budget [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival -max 4000 [get_ports apb_presetn]
set_input_delay {*}$apb_arrival -min 0 [get_ports apb_presetn]
