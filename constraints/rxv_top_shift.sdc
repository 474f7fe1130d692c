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

# Scan ports by the clock of their chain: the ring clock shifts the top's chain 16, the
# hub's last and each slice's last, and the reference clock the top's chain 17.
set ring_scan_chains {16 21 34 47 60 73}
set reference_scan_chains {17}
set core_scan_ports {}
set ring_scan_ports {}
set reference_scan_ports {}
for {set chain 0} {$chain < 74} {incr chain} {
    set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain in $ring_scan_chains} {
        lappend ring_scan_ports {*}$ports
    } elseif {$chain in $reference_scan_chains} {
        lappend reference_scan_ports {*}$ports
    } else {
        lappend core_scan_ports {*}$ports
    }
}

set core_inputs [get_ports [concat {hdr_valid hdr_data* dma_ready ack_ready cpl_ready scan_en rst_n} $core_scan_ports] -filter "direction == input"]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat {hdr_ready dma_valid dma_data* ack_valid ack_data* cpl_valid cpl_data*} $core_scan_ports] -filter "direction == output"]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring_inputs [get_ports [concat {ring_in* ring_rst_n} $ring_scan_ports] -filter "direction == input"]
set ring_outputs [get_ports [concat {ring_out*} $ring_scan_ports] -filter "direction == output"]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

set reference_inputs [get_ports [concat pll_rst_n $reference_scan_ports] -filter "direction == input"]
set reference_outputs [get_ports $reference_scan_ports -filter "direction == output"]
set_input_delay {*}$reference -max 3000 $reference_inputs
set_input_delay {*}$reference -min 0 $reference_inputs
set_output_delay {*}$reference -max 3000 $reference_outputs
set_output_delay {*}$reference -min 0 $reference_outputs

source [file join [file dirname [info script]] rxv_top_crossings.sdc]

# Raw resets to the synchronizers
# test_mode takes every reset past its synchronizer, so no register uses the synchronizer's
# output in this mode. The synchronizer still samples the raw reset, and is held to one tester
# period like every other register of the mode. The bound ignores clock latency, while the
# reset's input delay counts from the mean register clock arrival as every port budget does.
bound_reset [reset_synchronizer_pins] 10000
