# rxv_hub, functional mode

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

# West headers: 380 ps outside the block, 60 ps for the lag of core_clk_out that the top allows
# at SS, 120 ps of the top's input buffers and wire, 20 ps of skew. The release 1.3 top took
# 123 ps there with its skew.
set_input_delay {*}$core -max 580 [get_ports {hdr_valid hdr_data*}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data*}]
# hdr_ready: 380 ps outside the block, 120 ps of top wire, 20 ps of skew
set_output_delay {*}$core -max 520 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# From slices and top: 250 ps in the sending level, 200 ps of top wire, 20 ps of skew
set_input_delay {*}$core -max 470 [get_ports {slice*_ready queue_sleep}]
set_input_delay {*}$core -min 0 [get_ports {slice*_ready queue_sleep}]
# To slices and top: 952 less 30 uncertainty less 250 ps for the register and path to the pin
set_output_delay {*}$core -max 672 [get_ports {slice*_valid slice*_data* queue_busy*}]
set_output_delay {*}$core -min 0 [get_ports {slice*_valid slice*_data* queue_busy*}]

# Ring in: 1000 ps in the sending level, 1000 ps of top wire, 20 ps of skew
set_input_delay {*}$ring -max 2020 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
# Ring out: 4000 less 30 uncertainty less 1000 ps for the register and path to the pin
set_output_delay {*}$ring -max 2970 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan inputs
# Shift data reaches only the SI pins, which ignore it while scan_en is low. Each input is
# still timed to its chain's clock with a core input's budget: chains 0 to 2 shift on the
# core clock and chain 3 on the ring clock.
set_input_delay {*}$core -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$ring -max 470 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]

# Scan outputs
# Each shows its chain's last flop, so it is timed to that chain's clock with a core
# output's budget.
set_output_delay {*}$core -max 672 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$ring -max 672 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

source [file join [file dirname [info script]] rxv_hub_crossings.sdc]

# Raw resets from the top: 400 ps of the 950 ps reset budget
bound_reset [reset_synchronizer_pins] 400
