# Slice revision 1.1 ECO settings

# The stall flop takes a port input, so it stands by the ingress's ready register on that register's clock leaf
set stall_flop {u_registers.stalled$_SDFF_PP0_}
set stall_anchor {u_ingress.hn_req_ready_reg$_SDFF_PP0_}

# Chain that the new flops join
set eco_chain 2

# Fill window: start 1.5 um around each target and grow by 1 um until it holds twice the new cells' area
set window_start 1.5
set window_room 2.0

# New flops that one clock leaf may take
set leaf_room 8

# Delay cell for hold repair ahead of the new endpoints
set hold_buffer_cell BUFx2_ASAP7_75t_R

# The copied cones come from the netlist before placement: their nets of more than 8 loads get buffers
set eco_max_fanout 8
set fanout_buffer_cell BUFx4f_ASAP7_75t_R

# Setup slack that the new endpoints keep at SS on estimated wires, for the route to come
set eco_setup_margin 20

# Slowest edge, in ps, that a new driver may give its loads on estimated wires, under the 320 ps limit of the
# kit's Liberty, for the detailed wires to come
set eco_slew_target 200

# Most cells that setup repair of the new endpoints sizes, one a round
set eco_sizing_rounds 60
