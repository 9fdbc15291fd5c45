# Bank port budgets, 850 MHz grade

# Set as for the 1.0 GHz grade, in the middle of the windows that the same routed layout leaves at a period of
# 1.176 ns (specification, Release 3.2, Own timing checks in sign-off's terms)
set input_budget 753
set reset_budget 470
set output_budget 839
