# Global routing, and repair on its wires

source [file join [file dirname [info script]] setup.tcl]
load_stage cts 1
set reports $layout_dir/reports

# Nets that the level takes off the tree's non-default rule, by a pin of theirs
foreach pin [expr {[info exists default_rule_pins] ? $default_rule_pins : {}}] {
  set net [[[block] findInst [file dirname $pin]] findITerm [file tail $pin]]
  set net [$net getNet]
  $net setNonDefaultRule NULL
  puts "default rule: [$net getName] ($pin)"
}

set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion_global.rpt -verbose

# Repair
# Hold is repaired on the global route's estimate of the wires unless the level sets
# hold_wires to placement. scan_en is left free, as at the clock tree, so that shift paths
# into SI and SE keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
if {[info exists input_hold_allowance]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$input_hold_allowance}] \
    [get_ports $input_hold_ports]
}
estimate_parasitics -global_routing
repair_design -slew_margin 5 -cap_margin 5

# A level may keep the setup repair from sizing cells down on these wires.
set setup_options {-skip_pin_swap}
if {[info exists global_route_size_down] && !$global_route_size_down} {
  lappend setup_options -skip_size_down
}
if {![info exists hold_wires] || $hold_wires eq "global_route"} {
  repair_timing -setup -hold {*}$setup_options -setup_margin $setup_margin -hold_margin $hold_margin
} else {
  # Hold on the placement's estimate, with clock wires on M5 as at the clock tree, then
  # setup again on the global route's wires.
  repair_timing -setup {*}$setup_options -setup_margin $setup_margin
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  repair_timing -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
  estimate_parasitics -global_routing
  repair_timing -setup {*}$setup_options -setup_margin $setup_margin
}
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $reports/congestion_global.rpt -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage global_route
