# Helper call on a clock that reaches no register
# The clock stands on a data input, so it is a real clock with no register clock pin below it.
create_clock -name unused -period 1176 [get_ports {req_data[0]}]
set unused_arrival [at_mean_arrival unused]
set_output_delay {*}$unused_arrival -max 100 [get_ports idle] -add_delay
