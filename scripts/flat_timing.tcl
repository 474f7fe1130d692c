# Flat timing of rxv_top with both partitions' netlists, one mode and one corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries
# Standard cells as the layout flow reads them, then the macros. The partitions' own
# timing views are left out, so that their instances link to their netlists.
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "no $group library for flavor $flavor at corner $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# The PLL's view from the views folder, or from PLL_LIB (the hand-off's copy)
if {[info exists ::env(PLL_LIB)]} {
  read_liberty $::env(PLL_LIB)
} else {
  read_liberty views/core_pll/core_pll_[string tolower $corner].lib
}

# Netlists
foreach level {rxv_slice rxv_hub rxv_top} {
  read_verilog $::env(NETLIST_$level)
}
link_design rxv_top

# Cells without timing
# Only physical cells may link as empty boxes. Anything else would drop its paths.
set empty_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ni {"" NULL}} {
    continue
  }
  dict incr empty_boxes [get_property $inst ref_name]
}

# Parasitics
set partitions {u_slice0 rxv_slice u_slice1 rxv_slice u_slice2 rxv_slice u_slice3 rxv_slice u_hub rxv_hub}
foreach {inst level} $partitions {
  read_spef -path $inst $::env(SPEF_$level)
}
read_spef $::env(SPEF_rxv_top)

# Constraints
# With SDC_ALONE set, as for the hand-off, an SDC may source files of its own folder only.
proc sdc_sources_from {folder} {
  trace remove execution source enter sdc_source_check
  if {$folder ne ""} {
    set ::sdc_folder [file normalize $folder]
    trace add execution source enter sdc_source_check
  }
}
proc sdc_source_check {command op} {
  set file [file normalize [lindex $command end]]
  if {[file dirname $file] ne $::sdc_folder} {
    error "$file is sourced from outside the SDC's folder $::sdc_folder"
  }
}
set alone [expr {[info exists ::env(SDC_ALONE)] && $::env(SDC_ALONE)}]

# The SDC takes its port budgets from the clock tree once one is built.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
if {$alone} {
  sdc_sources_from [file dirname $::env(SDC)]
}
read_sdc $::env(SDC)

# The top's SDC knows the partitions by their pins alone, so each partition's own
# crossings are applied inside it. Without them the hub's setup crossing from ring_clk
# is timed as a core_clk path.
# CROSSINGS_<level> names the hand-off's copy.
foreach {inst level} $partitions {
  set crossings constraints/${level}_crossings.sdc
  if {[info exists ::env(CROSSINGS_$level)]} {
    set crossings $::env(CROSSINGS_$level)
  }
  if {$alone} {
    sdc_sources_from [file dirname $crossings]
  }
  current_instance $inst
  source $crossings
  current_instance
}
sdc_sources_from ""
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Raw resets into the partitions' synchronizers
# The top's SDC bounds the raw resets to every reset synchronizer that it finds, and in the
# flat netlist it finds the partitions' own too. The top's share of the reset budget ends
# at a partition's reset pin, and the partition's SDC bounds the rest from there, so the
# flat path from the top's pin has both shares: 550 + 400 ps in the functional mode, and
# one tester period in the shift mode, where both levels bound it at that period.
set partition_reset_bound [dict get {func 950 shift 10000} $mode]
set partition_reset_pins {}
foreach pin [reset_synchronizer_pins] {
  foreach {inst level} $partitions {
    if {[string match $inst/* [get_full_name $pin]]} {
      lappend partition_reset_pins $pin
    }
  }
}
if {![llength $partition_reset_pins]} {
  error "no reset synchronizer found inside the partitions"
}
bound_reset $partition_reset_pins $partition_reset_bound

# The 5% OCV derate is set again after the SDC, so that a constraint file without it
# is still timed with it. The typical-only macros keep their own 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
write_sdc -no_timestamp $out_dir/effective.sdc

# Path reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out_dir/hold.rpt

# Drivers with loads but no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unannotated_ties 0
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    error "unexpected line in the annotation report: $line"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
      incr loads
    }
  }
  if {!$loads} {
    continue
  }
  # The estimate leaves out the constant nets of tie cells; they carry no timing.
  if {[llength [get_pins -quiet $name]] && [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
    incr unannotated_ties
    continue
  }
  lappend unannotated $name
}

# Slack and worst paths
proc slack_figure {value} {
  if {abs($value) > 1e20} {
    error "no constrained path"
  }
  format %.1f $value
}

set summary [open $out_dir/summary.txt.new w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "inputs $::env(INPUTS)"
puts $summary "parasitics $::env(PARASITICS)"
puts $summary "clocks $::env(CLOCKS)"
foreach level {rxv_slice rxv_hub rxv_top} {
  puts $summary "netlist $level $::env(NETLIST_$level)"
  puts $summary "spef $level $::env(SPEF_$level)"
}
dict for {cell count} $empty_boxes {
  puts $summary "empty_box $cell $count"
}
puts $summary "unannotated_tie_drivers $unannotated_ties"
puts $summary "unannotated_loaded_drivers [llength $unannotated]"
foreach name [lrange $unannotated 0 9] {
  puts $summary "unannotated $name"
}
foreach {side delay} {setup max hold min} {
  puts $summary "${side}_wns_ps [slack_figure [sta::worst_slack -$delay]]"
  puts $summary "${side}_tns_ps [format %.1f [sta::total_negative_slack -$delay]]"
  set failing [find_timing_paths -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max -0.0001]
  puts $summary "${side}_failing_endpoints [llength $failing]"
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10] {
    lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
    puts $summary [format "path %s %.1f %s %s" $side {*}$path]
  }
}

# Partition pins
# Arrival and required times at every pin of each partition, and the mean clock arrival
# at the partition's registers, which the partition's port budgets count from.
set uncertainty {}
set constraints [open $out_dir/effective.sdc]
foreach line [split [read $constraints] \n] {
  if {![string match set_clock_uncertainty* $line]} {
    continue
  }
  if {![regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) ([^\[\]\{\}-][^\[\]\{\}]*)$} $line -> side value clocks]
      && ![regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} $line -> side value clocks]} {
    error "unexpected uncertainty in $out_dir/effective.sdc: $line"
  }
  foreach clock $clocks {
    dict set uncertainty $clock $side $value
  }
}
close $constraints

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  format %.1f $value
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup none
  if {[dict exists $uncertainty $name setup]} {
    set setup [dict get $uncertainty $name setup]
  }
  puts $summary [format "clock %s %.1f %s" $name [get_property $clock period] $setup]
}
set means {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $partitions $inst]} {
      continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    # The pin properties mix in other arrivals at clock pins, so the clock's own line
    # of the arrival report is read, midway between its early and late times.
    set name [get_name $clock]
    with_output_to_variable arrivals { report_arrival -digits 3 $pin }
    set found 0
    foreach line [split [string trim $arrivals] \n] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> edge_clock edge early late]} {
        error "unexpected line in the arrival report of [get_full_name $pin]: $line"
      }
      if {$edge_clock eq $name && $edge eq "^"} {
        set found 1
        break
      }
    }
    if {!$found || ![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    dict lappend means "$inst $name" [expr {($early + $late) / 2.0}]
  }
}
dict for {key times} $means {
  puts $summary [format "mean %s %.1f %d" $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
foreach {inst level} $partitions {
  foreach pin [get_pins $inst/*] {
    set port [string range [get_full_name $pin] [string length $inst/] end]
    # Clock pins have clock domains too, so they are told apart by the clocks that reach
    # them as clocks.
    set clocks [lsort -unique [lmap clock [get_property $pin clock_domains] {get_name $clock}]]
    if {[llength [get_property $pin clocks]] || ![llength $clocks]} {
      set clocks -
    }
    puts $summary [format "pin %s %s %s %s %s %s" $inst $port [get_property $pin direction] \
      [join $clocks ,] [pin_time $pin arrival_max] [pin_time $pin required_max]]
  }
}
puts $summary end
close $summary
file rename -force $out_dir/summary.txt.new $out_dir/summary.txt
