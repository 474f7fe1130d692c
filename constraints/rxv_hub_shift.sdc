# rxv_hub, scan shift mode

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
set_input_delay {*}$core -max 4020 [get_ports {hdr_valid hdr_data* scan_en scan_in* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data* scan_en scan_in* rst_n}]
set_input_delay {*}$ring -max 4020 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
# To the top pins: 3000 ps outside the block, 1000 ps of top wire, 20 ps of skew
set_output_delay {*}$core -max 4020 [get_ports {hdr_ready scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {hdr_ready scan_out*}]

# From slices and top: 2000 ps in the sending level, 2000 ps of top wire, 20 ps of skew
set_input_delay {*}$core -max 4020 [get_ports {slice*_ready queue_sleep}]
set_input_delay {*}$core -min 0 [get_ports {slice*_ready queue_sleep}]
set_input_delay {*}$ring -max 4020 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
# To slices and top: 10000 less 30 uncertainty less 2000 ps for the register and path to the pin
set_output_delay {*}$core -max 7970 [get_ports {slice*_valid slice*_data* queue_busy*}]
set_output_delay {*}$core -min 0 [get_ports {slice*_valid slice*_data* queue_busy*}]
set_output_delay {*}$ring -max 7970 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

source [file join [file dirname [info script]] rxv_hub_crossings.sdc]
