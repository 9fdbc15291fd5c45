# Slice resets in the functional modes

# rst_n is asserted asynchronously and released through its reset synchronizer. It also reaches the AND gates that
# force the ready, valid and credit outputs low, and the reset bypass, so it is bounded to one main clock period
# without a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_presetn is asserted asynchronously. It reaches the APB reset synchronizer and the AND gate at apb_pready, so it
# is bounded to one APB clock period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
