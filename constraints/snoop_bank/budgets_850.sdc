# Bank port budgets, 850 MHz grade

# Set as for the 1.0 GHz grade, in the middle of the windows that the same routed layout leaves at a period of
# 1.176 ns (specification, Release 3.1, Bank port budgets per grade)
set input_budget 756
set reset_budget 473
set output_budget 842
