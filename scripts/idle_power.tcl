# Standard-cell and macro power of one activity dump at one corner

set corner $::env(POWER_CORNER)
set platform $::env(PLATFORM_DIR)
set report_file $::env(POWER_REPORT)

# Libraries
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
      error "no $group library for flavor $flavor at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach file $::env(POWER_MACRO_LIBS) {
  read_liberty $file
}

# Netlists and constraints
foreach file $::env(POWER_NETLISTS) {
  read_verilog $file
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# Parasitics
# Each entry is an instance path (empty for the top) and its SPEF.
foreach {path file} $::env(POWER_SPEF) {
  if {$path eq "-"} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set out [open $report_file w]
puts $out "corner $corner"
puts $out "dump $::env(POWER_VCD)"
puts $out "activity"
close $out
report_activity_annotation >> $report_file
report_power -digits 6 >> $report_file

# Macros apart
set macros {}
foreach pattern $::env(POWER_MACRO_CELLS) {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"] {
    lappend macros $inst
  }
}
set out [open $report_file a]
puts $out "macro_instances [llength $macros]"
close $out
if {[llength $macros] > 0} {
  report_power -instances $macros -digits 6 >> $report_file
}
set out [open $report_file a]
puts $out "end of report"
close $out
