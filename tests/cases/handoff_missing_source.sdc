# Bad input for make check-handoff-cases: a hand-off SDC of the top that still sources a file
# from outside the hand-off, here a sign-off procedure file that its folder does not hold

create_clock -name core_clk -period 952 [get_pins u_pll/clk_out]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] sdc.tcl]
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 520 [get_ports dma_ready]
