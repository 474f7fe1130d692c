# Functional constraints of rxv_top with a setup uncertainty longer than the core period

source constraints/rxv_top_func.sdc
set_clock_uncertainty -setup 1000 [get_clocks core_clk]
