# Bank port budgets that the layout works to

# The first derivation at 1.0 ns, from release 2.0's flat timing and routed bank (specification, Release 3.0, Bank
# port budgets). Synthesis and layout of both levels keep to these, and the budgets that the bank is signed off and
# handed off with are set afterwards in the middle of the window that the finished layout leaves, so that setting
# them changes no layout.
set input_budget 710
set reset_budget 422
set output_budget 768
