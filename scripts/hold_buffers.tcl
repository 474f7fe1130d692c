# Hold buffers of the routed top and their paths (STEP=routed), or hold without them (STEP=unbuffered)

set step $::env(STEP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Inputs
set odb $::env(ODB)
set inputs [list $odb $::env(SDC)]
if {$step eq "routed"} {
  lappend inputs $::env(SPEF)
} elseif {$step eq "unbuffered"} {
  set listed $::env(ROUTED_DIR)/buffers.tsv
  lappend inputs $listed $::env(ROUTED_DIR)/paths.tsv
} else {
  error "unknown step: $step"
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "missing input: $input"
  }
}

# Flow settings of the top
set ::env(LEVEL) rxv_top
set ::env(LAYOUT_DIR) [file dirname $odb]
set ::env(FUNC_SDC) $::env(SDC)
source flow/setup.tcl
foreach file [concat [cell_liberty FF] [macro_liberty FF]] {
  if {![file isfile $file]} {
    error "missing input: $file"
  }
}

# Design at FF
read_libraries FF
read_db $odb
if {$step eq "routed"} {
  read_spef $::env(SPEF)
  source [file join [file dirname [info script]] spef_match.tcl]
  check_spef_match $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Constraints of the repair at global routing
# scan_en is left free so that shift paths into SI and SE are timed, and the core-clock
# data inputs arrive early by the level's allowance, as flow/global_route.tcl sets them.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
if {[info exists input_hold_allowance]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$input_hold_allowance}] \
    [get_ports $input_hold_ports]
}

# Hold buffers by name: hold<N> from the resizer's repair, eco<round>_hold_<N> from flow/eco.tcl
proc is_hold_buffer {name} {
  regexp {^(hold[0-9]+|eco[0-9]+_hold_[0-9]+)$} $name
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc pin_master {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return unknown
  }
  return [[$inst getMaster] getName]
}

# Early and late arrival of a clock's rising or falling edge at a clock pin
proc clock_arrival {pin clock} {
  with_output_to_variable report { report_arrival -digits 2 $pin }
  set found {}
  foreach line [split [string trim $report] \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> edge_clock early late]
        && $edge_clock eq $clock && [string is double -strict $early]} {
      set found [list $early $late]
    }
  }
  return $found
}

if {$step eq "routed"} {
  set buffers {}
  set table [open $out_dir/buffers.tsv w]
  puts $table "buffer\tmaster\tarea_um2\tx_um\ty_um"
  foreach inst [[block] getInsts] {
    if {![is_hold_buffer [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    puts $table [format "%s\t%s\t%.5f\t%.3f\t%.3f" [$inst getName] [$master getName] $area [microns $x] [microns $y]]
    lappend buffers $inst
  }
  close $table

  # Paths through each buffer, the worst to each endpoint
  set launch_cache [dict create]
  set paths [open $out_dir/paths.tsv w]
  puts $paths [join {buffer startpoint start_master endpoint end_master source_clock target_clock \
    slack_ps launch_pin launch_early_ps capture_pin capture_late_ps} \t]
  set untimed 0
  foreach inst $buffers {
    set name [$inst getName]
    set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
    set ends [find_timing_paths -path_delay min -through $input -group_path_count 5000 -endpoint_path_count 1]
    if {![llength $ends]} {
      incr untimed
      puts $paths [join [list $name - - - - - - - - - - -] \t]
      continue
    }
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set source [get_name [$end source_clk]]
      set target [get_name [$end target_clk]]

      # The pin after the startpoint in the path, walked from the end, is the launch clock pin.
      set launch_pin -
      set launch -
      set walk [lmap pin [[$end path] pins] {get_full_name $pin}]
      set at [lsearch -exact $walk $start]
      if {$at >= 0 && $at + 1 < [llength $walk]} {
        set candidate [lindex $walk [expr {$at + 1}]]
        if {[file dirname $candidate] eq [file dirname $start] && [string first / $start] >= 0} {
          set launch_pin $candidate
          if {![dict exists $launch_cache $launch_pin/$source]} {
            dict set launch_cache $launch_pin/$source [clock_arrival [get_pins $launch_pin] $source]
          }
          set arrival [dict get $launch_cache $launch_pin/$source]
          if {[llength $arrival]} {
            set launch [lindex $arrival 0]
          }
        }
      }

      set capture_pin -
      set capture -
      set target_path [$end target_clk_path]
      if {$target_path ne "NULL" && $target_path ne ""} {
        set capture_pin [get_full_name [$target_path pin]]
        set capture [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
      }
      puts $paths [join [list $name $start [pin_master $start] $finish [pin_master $finish] $source $target \
        [ps [$end slack]] $launch_pin $launch $capture_pin $capture] \t]
    }
  }
  close $paths

  # Partition clock pins, for their models' clock tree paths
  set blocks [open $out_dir/partitions.tsv w]
  puts $blocks "instance\tmaster\tclock_pin\tclock\tearly_ps\tlate_ps\tslew_min_rise_ps"
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {^u_(slice[0-9]|hub)$} [$inst getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    lassign [clock_arrival $pin core_clk] early late
    puts $blocks [format "%s\t%s\t%s\tcore_clk\t%s\t%s\t%.2f" [$inst getName] [[$inst getMaster] getName] \
      [get_full_name $pin] $early $late [get_property $pin slew_min_rise]]
  }
  close $blocks

  set summary [open $out_dir/summary.txt w]
  puts $summary "step routed"
  puts $summary "odb $odb"
  puts $summary "spef $::env(SPEF)"
  puts $summary "sdc $::env(SDC)"
  puts $summary "hold_buffers [llength $buffers]"
  puts $summary "untimed_buffers $untimed"
  set cells 0
  foreach inst [[block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
    }
  }
  puts $summary "routed_cells $cells"
  puts $summary [format "worst_hold_ps %.2f" [sta::worst_slack -min]]
  puts $summary end
  close $summary
  exit
}

# Unbuffered step
# remove_buffers without a name strips every buffer, the clock tree's too, so the list is
# checked to be whole and to name only buffers before it is used.
set names {}
set table [open $listed]
gets $table
while {[gets $table line] >= 0} {
  lappend names [lindex [split $line \t] 0]
}
close $table
if {![llength $names]} {
  error "no hold buffer listed in $listed"
}
set doomed {}
foreach name $names {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || ![is_hold_buffer $name]} {
    error "listed hold buffer $name is not in $odb"
  }
  if {![get_property [get_lib_cells [get_property [get_cells $name] ref_name]] is_buffer]} {
    error "listed hold buffer $name is no buffer"
  }
  lappend doomed [get_cells $name]
}
set before [llength [[block] getInsts]]
remove_buffers $doomed

# remove_buffers keeps a buffer whose input is a port's net. Those are cut out by
# hand: the loads move onto the input net, then the buffer and its output net go.
set spliced 0
foreach name $names {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set input_net NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
    error "hold buffer $name can be neither removed nor cut out"
  }
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    # The port buffers are dont_touch. This session writes no database, so the mark is
    # lifted for the move and put back.
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    $load setDoNotTouch $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr spliced
}
set removed [expr {$before - [llength [[block] getInsts]]}]
set left 0
foreach inst [[block] getInsts] {
  if {[is_hold_buffer [$inst getName]]} {
    incr left
  }
}

# Wires as the repair at global routing saw them (hold_wires placement in flow/rxv_top.tcl)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set endpoints [dict create]
set table [open $::env(ROUTED_DIR)/paths.tsv]
gets $table
while {[gets $table line] >= 0} {
  set finish [lindex [split $line \t] 3]
  if {$finish ne "-"} {
    dict set endpoints $finish 1
  }
}
close $table

set slacks [open $out_dir/endpoints.tsv w]
puts $slacks "endpoint\tslack_ps\tstartpoint"
foreach finish [dict keys $endpoints] {
  set pin [get_pins -quiet $finish]
  if {![llength $pin]} {
    set pin [get_ports -quiet $finish]
  }
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $slacks "$finish\t-\t-"
    continue
  }
  set end [lindex $ends 0]
  puts $slacks [join [list $finish [ps [$end slack]] [get_full_name [get_property $end startpoint]]] \t]
}
close $slacks

set summary [open $out_dir/summary.txt w]
puts $summary "step unbuffered"
puts $summary "odb $odb"
puts $summary "listed $listed"
puts $summary "wires placement estimate, clock wires on M5"
puts $summary "listed_buffers [llength $names]"
puts $summary "removed_cells $removed"
puts $summary "cut_by_hand $spliced"
puts $summary "hold_buffers_left $left"
puts $summary [format "worst_hold_ps %.2f" [sta::worst_slack -min]]
puts $summary end
close $summary
