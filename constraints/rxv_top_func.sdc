# rxv_top, functional mode

# Clocks
create_clock -name ref_clk -period 6667 [get_ports ref_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
# The PLL output is the core clock's source; its data sheet gives 60 ps from the reference edge.
create_clock -name core_clk -period 952 [get_pins u_pll/clk_out]
set_clock_latency -source 60 [get_clocks core_clk]
# The reference clock reaches the PLL output only through the bypass arc, which is off in this mode.
set_sense -type clock -stop_propagation -clocks [get_clocks ref_clk] [get_pins u_pll/clk_out]
# Forwarded clock for the parser, DMA engine and scheduler
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]

# Test controls
# PLL in use, clock gates and reset synchronizers in functional use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift stays off in functional use.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rxv_common.sdc]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set reference [at_mean_arrival ref_clk]

# Core ports
# The partners launch and capture on core_clk_out. Each input therefore arrives later by the lag that
# the budgets allow, and each output must hold that much longer. The other two edges keep the plain
# budget, which is the safe side of the same lag.
set partner_inputs {
    {hdr_valid hdr_data*} 380
    dma_ready 520
    ack_ready 470
    cpl_ready 430
}
foreach {ports budget} $partner_inputs {
    set_input_delay {*}$core -max [expr {$budget + $clock_out_input_lag}] [get_ports $ports]
    set_input_delay {*}$core -min 0 [get_ports $ports]
}
set partner_outputs {
    hdr_ready 380
    {dma_valid dma_data*} 520
    {ack_valid ack_data*} 470
    {cpl_valid cpl_data*} 430
}
foreach {ports budget} $partner_outputs {
    set_output_delay {*}$core -max $budget [get_ports $ports]
    set_output_delay {*}$core -min [expr {-$clock_out_output_lag}] [get_ports $ports]
}

# Register ring, 1800 ps
set_input_delay {*}$ring -max 1800 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 1800 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan inputs
# Shift data reaches only the SI pins, which ignore it while scan_en is low. Each input is
# still timed to its chain's clock, and the west budget keeps its wires to the partitions
# short. The ring clock's chains are the top's chain 16, the hub's last and each slice's
# last; chain 17 is the reference clock's.
set ring_scan_chains {16 21 34 47 60 73}
set reference_scan_chains {17}
set core_scan_inputs {}
set ring_scan_inputs {}
set reference_scan_inputs {}
for {set chain 0} {$chain < 74} {incr chain} {
    if {$chain in $ring_scan_chains} {
        lappend ring_scan_inputs "scan_in\[$chain\]"
    } elseif {$chain in $reference_scan_chains} {
        lappend reference_scan_inputs "scan_in\[$chain\]"
    } else {
        lappend core_scan_inputs "scan_in\[$chain\]"
    }
}
set_input_delay {*}$core -max 380 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$ring -max 380 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_inputs]
set_input_delay {*}$reference -max 380 [get_ports $reference_scan_inputs]
set_input_delay {*}$reference -min 0 [get_ports $reference_scan_inputs]

# Scan outputs
# Each shows its chain's last flop, so it is timed to that chain's clock with the west
# budget of the scan inputs.
set core_scan_outputs [regsub -all scan_in $core_scan_inputs scan_out]
set ring_scan_outputs [regsub -all scan_in $ring_scan_inputs scan_out]
set reference_scan_outputs [regsub -all scan_in $reference_scan_inputs scan_out]
set_output_delay {*}$core -max 380 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$ring -max 380 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_outputs]
set_output_delay {*}$reference -max 380 [get_ports $reference_scan_outputs]
set_output_delay {*}$reference -min 0 [get_ports $reference_scan_outputs]

source [file join [file dirname [info script]] rxv_top_crossings.sdc]

# Raw resets to the synchronizers here and at the partitions' pins: 550 ps of the 950 ps reset budget
bound_reset [concat [reset_synchronizer_pins] [get_pins {u_hub/rst_n u_hub/ring_rst_n u_slice*/rst_n u_slice*/ring_rst_n}]] 550
