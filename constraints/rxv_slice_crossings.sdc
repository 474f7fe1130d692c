# Clock crossings of rxv_slice

# Sweep and sleep status, core to ring
bound_crossing [get_clocks core_clk] [synchronizer_inputs ring_clk] [shorter_period ring_clk core_clk]
