# Bank port budgets at 1.0 ns

# Each budget is the delay outside the bank, in ps from the mean clock arrival, and sits in the middle of the window
# that the top's and the bank's measured shares of the worst port path leave in the routed layout (specification,
# Release 3.0, Bank port budgets). One set holds for all four placed copies in the func and BIST modes.
set input_budget 658
set reset_budget 398
set output_budget 740
