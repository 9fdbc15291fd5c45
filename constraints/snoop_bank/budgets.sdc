# Bank port budgets, 1.0 GHz grade

# Each budget is the delay outside the bank, in ps from the mean clock arrival, and sits in the middle of the window
# that the top's and the bank's measured shares of the worst port path leave in the routed layout at a period of
# 1.0 ns, both read in the timer that sign-off runs (specification, Release 3.2, Own timing checks in sign-off's
# terms). One set holds for all four placed copies in the func and BIST modes.
set input_budget 665
set reset_budget 382
set output_budget 751
