# Fill, extraction and the final views

source [file join [file dirname [info script]] setup.tcl]
load_stage eco 1
set reports $layout_dir/reports

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_master] $layout_dir/final.v

# Extraction
# The extractor refuses a layout with shorts. The stage then ends without parasitics, and
# the summary says so, so that the routed database and its GDS still exist to be judged.
set summary [open $reports/final_summary.txt w]
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "extraction failed: $message"
  puts $summary "extraction failed"
  close $summary
  exit
}
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

# Timing at both corners with the extracted wires
foreach corner $timing_corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach corner $timing_corners {
  puts $summary [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $summary [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}

# Forwarded clock
# The core port budgets allow core_clk_out to lag the registers by the constraints' allowance at
# each corner. A layout that lags further fails here, after its views are written.
set lag_faults {}
if {[llength [get_ports -quiet core_clk_out]]} {
  source [file join [file dirname [info script]] clock_out_lag.tcl]
  foreach corner $timing_corners {
    lassign [clock_out_lag [list -scene $corner]] lag port mean registers
    set allowance [dict get $::clock_out_lag_allowance [dict get {SS slow TT typical FF fast} $corner]]
    puts $summary [format "clock_out_lag_ps_%s %.1f allowance %.1f port %.1f register_mean %.1f registers %d" \
      $corner $lag $allowance $port $mean $registers]
    if {$lag > $allowance} {
      lappend lag_faults [format "%s %.1f ps against %.1f" $corner $lag $allowance]
    }
  }
}
close $summary
if {[llength $lag_faults]} {
  error "core_clk_out lags the registers beyond the budgets' allowance: [join $lag_faults {, }]"
}
