# rxv_slice, functional mode

# Clocks
create_clock -name core_clk -period 952 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Test controls
# Scan and the reset bypass stay off in functional use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift stays off in functional use.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rxv_common.sdc]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# From hub and top: 250 ps in the sending level, 200 ps of top wire, 20 ps of skew
set core_inputs [get_ports {hdr_valid hdr_data* res_dma_ready res_ack_ready res_cpl_ready sleep_req}]
set_input_delay {*}$core -max 470 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
# To hub and top: 952 less 30 uncertainty less 250 ps for the register and path to the pin
set core_outputs [get_ports {hdr_ready res_dma_valid res_dma_data* res_ack_valid res_ack_data* res_cpl_valid res_cpl_data* sleep_ack}]
set_output_delay {*}$core -max 672 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring in: 1000 ps in the sending level, 1000 ps of top wire, 20 ps of skew
set_input_delay {*}$ring -max 2020 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
# Ring out: 4000 less 30 uncertainty less 1000 ps for the register and path to the pin
set_output_delay {*}$ring -max 2970 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan inputs
# Shift data reaches only the SI pins, which ignore it while scan_en is low. Each input is
# still timed to its chain's clock with a core input's budget: chains 0 to 11 shift on the
# core clock and chain 12 on the ring clock.
set core_scan_inputs {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core -max 470 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$ring -max 470 [get_ports {scan_in[12]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[12]}]

# Scan outputs
# Each shows its chain's last flop, so it is timed to that chain's clock with a core
# output's budget.
set core_scan_outputs {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core -max 672 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$ring -max 672 [get_ports {scan_out[12]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[12]}]

source [file join [file dirname [info script]] rxv_slice_crossings.sdc]

# Raw resets from the top: 400 ps of the 950 ps reset budget
bound_reset [reset_synchronizer_pins] 400
