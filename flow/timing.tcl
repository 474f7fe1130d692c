# Placed timing at the slow corner, and a trial global route for congestion

source [file join [file dirname [info script]] setup.tcl]
load_stage placed
set reports $layout_dir/reports

estimate_parasitics -placement

# Setup paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Trial global route
# Its only purpose is the congestion figure; the routes are not saved. The router
# writes its report only where it finds congestion, so an old one goes first.
file delete -force $reports/congestion.rpt
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Summary
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [open $reports/summary.txt w]
puts $summary "level $level"
puts $summary [format "core_um %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_cells / max(1, $cells)}]]
puts $summary [format "worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "worst_hold_ps %.1f" [sta::worst_slack -min]]
close $summary

# Overflow from the trial route, taken from the congestion report's entries
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set report [open $reports/congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
set summary [open $reports/summary.txt a]
puts $summary "congested_gcells $overflow"
close $summary
