# Clock crossings of rxv_hub

# QP setup request, ring to core
bound_crossing [get_clocks ring_clk] [synchronizer_inputs core_clk] [shorter_period ring_clk core_clk]

# Setup acknowledge and core reset state, core to ring
bound_crossing [get_clocks core_clk] [synchronizer_inputs ring_clk] [shorter_period ring_clk core_clk]

# QP setup hold registers, ring to core
# The QP and PSN stay still while the request passes two core flops, so one core period is ample.
bound_crossing [get_cells {u_ring.setup_qpn* u_ring.setup_psn*}] [get_clocks core_clk] [shorter_period ring_clk core_clk]
