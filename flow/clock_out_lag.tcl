# Lag of core_clk_out behind the top's registers: the late rising arrival at the port less the mean late
# rising arrival at the registers that core_clk clocks. Partitions' registers (instances in skip) and
# macros and clock gates are left out, as in the port budgets' mean.

proc late_rise_arrival {pin clock options} {
  with_output_to_variable text { report_arrival {*}$options -digits 3 $pin }
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\((\S+) \^\) r \S+:(\S+) f } $line -> name late] && $name eq $clock
        && [string is double -strict $late]} {
      return $late
    }
  }
  return {}
}

# {lag port mean registers} in ps for the corner that options select (-scene NAME, or none)
proc clock_out_lag {options {skip {}}} {
  set port [late_rise_arrival [get_ports core_clk_out] core_clk_out $options]
  if {$port eq ""} {
    error "no rising arrival of core_clk_out at its port"
  }
  set late {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[lindex [split [get_full_name $pin] /] 0] in $skip} {
      continue
    }
    set arrival [late_rise_arrival $pin core_clk $options]
    if {$arrival ne ""} {
      lappend late $arrival
    }
  }
  if {![llength $late]} {
    error "no register of the top clocked by core_clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  list [expr {$port - $mean}] $port $mean [llength $late]
}
