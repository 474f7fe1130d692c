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
close $summary
