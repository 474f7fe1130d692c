# Port budgets of one level, mode and corner as the sign-off timing resolves them, for the
# hand-off SDC: the level's routed netlist, the corner's SPEF and libraries, the partitions'
# timing views for the top, the clock tree built, and the committed SDC, which sources the
# sign-off command's procedure file. Each at_mean_arrival call and its words are written to RECORD.

set level $::env(LEVEL)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

foreach input [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(LIBERTY) $::env(LEF)] {
  if {![file exists $input]} {
    error "missing input: $input"
  }
}

# Libraries, as the sign-off timing reads them: the sequential cells from SEQ_DIR, where
# the clock gates' arcs are mended as the sign-off command mends them.
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set folder [expr {$group eq "SEQ" ? $::env(SEQ_DIR) : "$platform/lib/NLDM"}]
    set found [lsort [glob -nocomplain \
      $folder/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "no $group library for flavor $flavor at corner $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# The PLL's view, and the partitions' timing views for the top
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# Physical views, where the timer links through its database as the sign-off timing does
foreach lef $::env(LEF) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Record what at_mean_arrival returns. The SDC defines at_mean_arrival when it sources the
# procedure file, so the record is hooked on when that source ends.
set ::budget_calls {}
proc budget_record {command code result op} {
  lappend ::budget_calls [list [lindex $command 1] $result]
}
proc budget_hook {command code result op} {
  if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
    trace add execution ::at_mean_arrival leave budget_record
  }
}
trace add execution source leave budget_hook

# The sign-off timing takes the port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
trace remove execution source leave budget_hook

if {![llength $::budget_calls]} {
  error "$::env(SDC) called at_mean_arrival nowhere"
}
set record [open $::env(RECORD).new w]
puts $record "level $level"
puts $record "corner $corner"
puts $record "sdc $::env(SDC)"
foreach call $::budget_calls {
  lassign $call clock words
  set options [dict create]
  foreach {option value} $words {
    dict set options $option $value
  }
  if {[dict get $options -clock] ne $clock} {
    error "at_mean_arrival $clock returned the clock [dict get $options -clock]"
  }
  if {[dict exists $options -reference_pin]} {
    set pin [dict get $options -reference_pin]
    puts $record [format "budget %s pin %s %.3f" $clock [get_full_name $pin] [mean_clock_arrival $clock]]
  } else {
    puts $record [format "budget %s clock %.3f" $clock [mean_clock_arrival $clock]]
  }
}
puts $record end
close $record
file rename -force $::env(RECORD).new $::env(RECORD)
