# Helper call on a clock without registers
create_clock -name unused -period 1176
set unused_arrival [at_mean_arrival unused]
set_output_delay {*}$unused_arrival -max 100 [get_ports idle] -add_delay
