# Latency of core_clk_out against the mean clock arrival at every register of rxv_top, one corner a session

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Inputs
set levels {rxv_slice rxv_hub rxv_top}
set inputs [list $::env(SDC) views/core_pll/core_pll_[string tolower $corner].lib]
foreach level $levels {
  lappend inputs $::env(NETLIST_$level) $::env(SPEF_$level)
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "missing input: $input"
  }
}

# Libraries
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
read_liberty views/core_pll/core_pll_[string tolower $corner].lib

# Netlists and parasitics
foreach level $levels {
  read_verilog $::env(NETLIST_$level)
}
link_design rxv_top

set partitions {u_slice0 rxv_slice u_slice1 rxv_slice u_slice2 rxv_slice u_slice3 rxv_slice u_hub rxv_hub}
foreach {inst level} $partitions {
  read_spef -path $inst $::env(SPEF_$level)
}
read_spef $::env(SPEF_rxv_top)

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Rising-edge arrival at a pin, midway between early and late
proc rise_arrival {pin clock} {
  with_output_to_variable arrivals { report_arrival -digits 3 $pin }
  foreach line [split [string trim $arrivals] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> edge_clock edge early late]} {
      error "unexpected line in the arrival report of [get_full_name $pin]: $line"
    }
    if {$edge_clock eq $clock && $edge eq "^"} {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        return {}
      }
      return [list $early $late]
    }
  }
  return {}
}

# Forwarded clock
set port [rise_arrival [get_ports core_clk_out] core_clk_out]
if {![llength $port]} {
  error "no rising arrival of core_clk_out at its port"
}
set port_latency [expr {([lindex $port 0] + [lindex $port 1]) / 2.0}]
set source [rise_arrival [get_pins u_pll/clk_out] core_clk]
if {![llength $source]} {
  error "no rising arrival of core_clk at u_pll/clk_out"
}

# Register clock arrivals
# Macros and clock gates are no sinks of the tree, as in the port budgets' mean.
set times {}
set skipped 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  set arrival [rise_arrival $pin core_clk]
  if {![llength $arrival]} {
    incr skipped
    continue
  }
  set level [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $partitions $level]} {
    set level rxv_top
  }
  dict lappend times $level [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
}
if {![dict size $times]} {
  error "no register clocked by core_clk"
}

# Summary
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set all [concat {*}[dict values $times]]
set register_mean [mean $all]

set summary [open $out_dir/summary.txt.new w]
puts $summary "corner $corner"
puts $summary "sdc $::env(SDC)"
puts $summary "parasitics $::env(PARASITICS)"
foreach level $levels {
  puts $summary "netlist $level $::env(NETLIST_$level)"
  puts $summary "spef $level $::env(SPEF_$level)"
}
puts $summary [format "pll_out_ps %.1f" [expr {([lindex $source 0] + [lindex $source 1]) / 2.0}]]
puts $summary [format "port_ps %.1f %.1f %.1f" [lindex $port 0] [lindex $port 1] $port_latency]
dict for {level values} $times {
  puts $summary [format "level_mean_ps %s %.1f %d" $level [mean $values] [llength $values]]
}
puts $summary [format "register_mean_ps %.1f %d" $register_mean [llength $all]]
puts $summary [format "register_range_ps %.1f %.1f" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
puts $summary "skipped_registers $skipped"
puts $summary [format "offset_ps %.1f" [expr {$port_latency - $register_mean}]]

# Lag that the core port budgets allow for, late arrivals against the top's own registers
source flow/clock_out_lag.tcl
lassign [clock_out_lag {} [dict keys $partitions]] lag port_late mean_late registers
set allowance [dict get $::clock_out_lag_allowance [dict get {SS slow TT typical FF fast} $corner]]
puts $summary [format "lag_ps %.1f %.1f %.1f %d" $lag $port_late $mean_late $registers]
puts $summary [format "allowance_ps %.1f" $allowance]
puts $summary end
close $summary
file rename -force $out_dir/summary.txt.new $out_dir/summary.txt
