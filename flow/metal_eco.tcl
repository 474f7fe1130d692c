# Metal-only ECO: a patch of pin connections on a routed level

source [file join [file dirname [info script]] setup.tcl]

set patch_file $::env(PATCH)
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)}]
set step_times {}
set step_start [clock seconds]

proc step_done {name} {
  set now [clock seconds]
  lappend ::step_times $name [expr {$now - $::step_start}]
  puts "metal_eco: $name took [expr {$now - $::step_start}] s"
  set ::step_start $now
}

proc refuse {where text} {
  puts "metal_eco: refused, $::patch_file $where: $text"
  exit 1
}

# Start database
# The check-only mode may read a DEF, so that the patch can be judged without a routed level.
if {[info exists ::env(ECO_DEF)]} {
  read_physical
  read_def $::env(ECO_DEF)
} else {
  load_stage final 1
}
step_done load

# Patch lines
set edits {}
set stream [open $patch_file]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $line {}]]
  if {$text eq {}} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set verb [lindex $words 0]
  switch -exact -- $verb {
    connect {
      if {[llength $words] != 4} {
        refuse "line $number" "cannot parse '$text', connect takes a cell, a pin and a net"
      }
    }
    disconnect {
      if {[llength $words] != 3} {
        refuse "line $number" "cannot parse '$text', disconnect takes a cell and a pin"
      }
    }
    add - place - move - insert - remove - delete - replace - swap - size - resize - create {
      refuse "line $number" "'$verb' would add, move or change a cell, and a metal-only patch only connects and disconnects pins"
    }
    default {
      refuse "line $number" "cannot parse '$text'"
    }
  }
  lappend edits [list $number {*}$words]
}
close $stream
if {[llength $edits] == 0} {
  refuse "as a whole" "no connect or disconnect line"
}

# Patch against the database
# Each line is judged on the connections that the lines before it leave. The nets that end up
# touched must each keep one driver, and no input that the patch disconnects may be left open.
proc pin_driver {iterm} {
  return [expr {[$iterm getIoType] eq "OUTPUT" || [$iterm getIoType] eq "INOUT"}]
}

set pin_net [dict create]
set net_pins [dict create]
proc net_members {name} {
  if {![dict exists $::net_pins $name]} {
    set members {}
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend members [$iterm getName]
      }
      foreach bterm [$net getBTerms] {
        lappend members "port:[$bterm getName]"
      }
    }
    dict set ::net_pins $name $members
  }
  return [dict get $::net_pins $name]
}

set opened [dict create]
foreach edit $edits {
  lassign $edit number verb name pin net_name
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    refuse "line $number" "no cell $name in the database"
  }
  set master [[$inst getMaster] getName]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    refuse "line $number" "cell $name ($master) has no pin $pin"
  }
  if {[$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
    refuse "line $number" "$name/$pin is a supply pin"
  }
  set key [$iterm getName]
  if {![dict exists $pin_net $key]} {
    set net [$iterm getNet]
    dict set pin_net $key [expr {$net eq "NULL" ? {} : [$net getName]}]
  }
  set current [dict get $pin_net $key]
  if {$verb eq "disconnect"} {
    if {$current eq {}} {
      refuse "line $number" "$name/$pin is not connected"
    }
    set members [net_members $current]
    dict set net_pins $current [lsearch -all -inline -exact -not $members $key]
    dict set pin_net $key {}
    if {![pin_driver $iterm]} {
      dict set opened $key $number
    }
  } else {
    if {$current ne {}} {
      refuse "line $number" "$name/$pin is on net $current, disconnect it first"
    }
    set net [[block] findNet $net_name]
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
      refuse "line $number" "net $net_name is a supply net"
    }
    set members [net_members $net_name]
    dict set net_pins $net_name [concat $members [list $key]]
    dict set pin_net $key $net_name
    dict unset opened $key
  }
}

dict for {key line} $opened {
  refuse "line $line" "input $key is left open"
}
dict for {name members} $net_pins {
  set drivers 0
  set loads 0
  foreach member $members {
    if {[string match port:* $member]} {
      set bterm [[block] findBTerm [string range $member 5 end]]
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    } elseif {[pin_driver [[block] findITerm $member]]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    refuse "as a whole" "net $name would have $drivers drivers"
  }
  if {$drivers == 0 && $loads > 0} {
    refuse "as a whole" "net $name would have no driver"
  }
}

set touched_nets [dict keys $net_pins]
puts "metal_eco: patch accepted, [llength $edits] lines on [llength $touched_nets] nets: [join $touched_nets { }]"
if {$check_only} {
  exit 0
}

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

# Timing before, on the parasitics given
read_spef -corner SS $::env(SPEF_SS)
read_spef -corner FF $::env(SPEF_FF)

proc eco_timing {when} {
  set out [open $::reports/timing_$when.rpt w]
  set worst_setup [sta::worst_slack -max -corner SS]
  set worst_hold [sta::worst_slack -min -corner FF]
  puts $out [format "worst setup SS %.1f ps, worst hold FF %.1f ps" $worst_setup $worst_hold]
  lappend ::summary [list setup_ss_$when $worst_setup] [list hold_ff_$when $worst_hold]
  close $out
  foreach name $::touched_nets {
    set net [get_nets -quiet $name]
    if {$net eq {}} {
      continue
    }
    foreach {delay corner label} {max SS setup min FF hold} {
      set paths [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      lappend ::summary [list ${label}_through_${name}_$when [sta::time_sta_ui [[lindex $paths 0] slack]]]
      report_checks -through $net -path_delay $delay -corner $corner -digits 1 -fields {slew cap fanout} \
        >> $::reports/timing_$when.rpt
    }
  }
}
set summary {}
eco_timing before
step_done timing_before

# Guides for every net, so that only the patched nets are routed again
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -allow_congestion
global_route -start_incremental
step_done guides

# Edit
# Spares are dont_touch, which blocks connection changes. The mark is cleared on each cell and
# net that the patch touches and set again after the edit, so that no later repair sizes a spare
# that the patch put on a path.
set held {}
foreach edit $edits {
  lassign $edit number verb name pin net_name
  set inst [[block] findInst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
foreach name $touched_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
foreach edit $edits {
  lassign $edit number verb name pin net_name
  set iterm [[[block] findInst $name] findITerm $pin]
  if {$verb eq "disconnect"} {
    $iterm disconnect
  } else {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] $net_name]
      puts "metal_eco: new net $net_name"
    }
    $iterm connect $net
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

proc destroy_wires {names} {
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $touched_nets
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
step_done edit

# Detailed route
# The router can stop with DRT-1231 on a pin of a net that the patch did not touch. That
# net's wires are destroyed too and the router runs again, at most twice more.
set extra_nets {}
set attempt 0
while {1} {
  incr attempt
  if {![catch {detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set pins [regexp -all -inline {No access point for ([^ ]+?)\.?(?:\s|$)} $message]
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error "metal_eco: detailed route stopped: $message"
  }
  set nets {}
  foreach {match pin_name} $pins {
    set iterm [[block] findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[llength $nets] == 0} {
    error "metal_eco: detailed route stopped on pins of no net: $message"
  }
  puts "metal_eco: DRT-1231 on [join $nets { }], their wires go too"
  destroy_wires $nets
  lappend extra_nets {*}$nets
}
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
lappend summary [list route_attempts $attempt] [list route_violations $violations] \
  [list nets_destroyed_beyond_patch_count [llength $extra_nets]]
step_done detailed_route

# Outputs
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/final.v
step_done write

# Timing after, on the flow's own extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
eco_timing after
step_done timing_after

set out [open $reports/summary.txt w]
puts $out "patch $patch_file"
puts $out "patch_lines [llength $edits]"
puts $out "patch_nets [join $touched_nets { }]"
puts $out "nets_destroyed_beyond_patch [join $extra_nets { }]"
foreach entry $summary {
  lassign $entry key value
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  puts $out "$key $value"
}
foreach {name seconds} $step_times {
  puts $out "step_seconds_$name $seconds"
}
close $out
