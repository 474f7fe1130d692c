# Clock crossings of rxv_top

# PLL apply request, ring to reference
bound_crossing [get_clocks ring_clk] [synchronizer_inputs ref_clk] [shorter_period ring_clk ref_clk]

# Apply acknowledge, multiplier and lock status, reference to ring
bound_crossing [get_clocks ref_clk] [synchronizer_inputs ring_clk] [shorter_period ring_clk ref_clk]

# Clock gate state, core to ring
bound_crossing [get_clocks core_clk] [synchronizer_inputs ring_clk] [shorter_period ring_clk core_clk]

# PLL apply value, ring to reference
# The value stays still from before the request rises until the acknowledge has fallen.
bound_crossing [get_cells u_ring.apply_value*] [get_clocks ref_clk] [shorter_period ring_clk ref_clk]
