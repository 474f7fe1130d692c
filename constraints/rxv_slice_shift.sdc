# rxv_slice, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Test mode
# Scan holds every clock gate open and takes the resets past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rxv_common.sdc]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# From the top pins: 3000 ps outside the block, 1000 ps of top wire, 20 ps of skew
# Chain 12 shifts on the ring clock, the others on the core clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4020 [get_ports [concat scan_en rst_n $core_scan_inputs]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en rst_n $core_scan_inputs]]
set_input_delay {*}$ring -max 4020 [get_ports {ring_rst_n scan_in[12]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n scan_in[12]}]
# To the top pins: 3000 ps outside the block, 1000 ps of top wire, 20 ps of skew
set_output_delay {*}$core -max 4020 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$ring -max 4020 [get_ports {scan_out[12]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[12]}]

# From hub and top: 2000 ps in the sending level, 2000 ps of top wire, 20 ps of skew
set core_inputs [get_ports {hdr_valid hdr_data* res_dma_ready res_ack_ready res_cpl_ready sleep_req}]
set_input_delay {*}$core -max 4020 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$ring -max 4020 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
# To hub and top: 10000 less 30 uncertainty less 2000 ps for the register and path to the pin
set core_outputs [get_ports {hdr_ready res_dma_valid res_dma_data* res_ack_valid res_ack_data* res_cpl_valid res_cpl_data* sleep_ack}]
set_output_delay {*}$core -max 7970 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$ring -max 7970 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

source [file join [file dirname [info script]] rxv_slice_crossings.sdc]

# Raw resets to the synchronizers
# test_mode takes every reset past its synchronizer, so no register uses the synchronizer's
# output in this mode. The synchronizer still samples the raw reset, and is held to one tester
# period like every other register of the mode. The bound ignores clock latency, while the
# reset's input delay counts from the mean register clock arrival as every port budget does.
bound_reset [reset_synchronizer_pins] 10000
