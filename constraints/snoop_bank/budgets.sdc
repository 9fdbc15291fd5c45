# Bank port budgets, 1.0 GHz grade

# Each budget is the delay outside the bank, in ps from the mean clock arrival, and sits in the middle of the window
# that the top's and the bank's measured shares of the worst port path leave in the routed layout at a period of
# 1.0 ns (specification, Release 3.1, Bank port budgets per grade). One set holds for all four placed copies in the
# func and BIST modes.
set input_budget 668
set reset_budget 385
set output_budget 754
