# rxv_top, scan shift mode

# Clocks
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# In PLL bypass the core clock is the tester's reference clock through the PLL's 60 ps arc.
create_generated_clock -name core_clk -source [get_ports ref_clk] -divide_by 1 [get_pins u_pll/clk_out]
# Past the bypass arc the reference clock is core_clk, so ref_clk itself stops at the PLL output.
set_sense -type clock -stop_propagation -clocks [get_clocks ref_clk] [get_pins u_pll/clk_out]
# Forwarded clock for the parser, DMA engine and scheduler
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]

# Test mode
# PLL bypass, every clock gate open, resets past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rxv_common.sdc]

# Port budgets, 3000 ps on each side of the 10 ns tester period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set reference [at_mean_arrival ref_clk]

set core_inputs [get_ports {hdr_valid hdr_data* dma_ready ack_ready cpl_ready scan_en scan_in* rst_n}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {hdr_ready dma_valid dma_data* ack_valid ack_data* cpl_valid cpl_data* scan_out*}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$ring -max 3000 [get_ports {ring_in* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in* ring_rst_n}]
set_output_delay {*}$ring -max 3000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

set_input_delay {*}$reference -max 3000 [get_ports pll_rst_n]
set_input_delay {*}$reference -min 0 [get_ports pll_rst_n]

source [file join [file dirname [info script]] rxv_top_crossings.sdc]
