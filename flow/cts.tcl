# Clock trees, then setup and hold repair at both corners

source [file join [file dirname [info script]] setup.tcl]
load_stage spares 1
unset_propagated_clock [all_clocks]

# Memory clock pins
# The tree builder would give the SRAM and register file clock pins a tree of their own,
# which clocks them well ahead of the registers around them. They leave the clock nets
# here and join the register tree's nearest leaf afterwards. A register that shared
# each net marks the part of the tree to join.
set memory_pins {}
foreach inst [[block] getInsts] {
  if {![regexp {^fake} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set neighbours {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$other_inst getMaster] getName]]
          && ![string match spare_* [$other_inst getName]]} {
        lappend neighbours $other_inst
      }
    }
    if {[llength $neighbours] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
    }
    $iterm disconnect
    lappend memory_pins [list $iterm $neighbours]
  }
}

# Tree
# Clock wires are estimated on M5, where the tree is routed, in place of the platform's
# average layer, which is more than twice as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Memory clock pins onto the register tree
# Each memory gets a buffer of its own beside the leaf that is nearest to it and clocks a
# register of its old net, driven from that leaf's parent. The memory is then clocked at
# the leaves' level, and no leaf carries the long wire to a macro pin.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set memory_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set report [open $layout_dir/reports/memory_clocks.txt w]
set memory_index 0
array set memory_nets {}
foreach entry $memory_pins {
  lassign $entry iterm neighbours
  set inst [$iterm getInst]
  if {[info exists memory_nets([$inst getName])]} {
    $iterm connect $memory_nets([$inst getName])
    continue
  }
  lassign [pin_location $iterm] pin_x pin_y
  set best ""
  set best_distance ""
  foreach neighbour $neighbours {
    set leaf [[$neighbour findITerm CLK] getNet]
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create [block] $memory_buffer_master memory_clock_buffer_$memory_index]
  set net [odb::dbNet_create [block] memory_clock_$memory_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  set memory_nets([$inst getName]) $net
  puts $report [format "%s %s from %s, %.1f um from its leaf" [$inst getName] [$buffer getName] \
    [$parent getName] [microns $best_distance]]
  incr memory_index
}
close $report
detailed_placement

# Spare flops
# The spare flops are timed sinks of the core clock, so that an ECO has only to wire D and Q.
# A partition hangs each on the leaf of the nearest register of its core clock, gated or
# not. The top gives them a tree of their own from a clock buffer behind the register
# tree's root buffer: its spare flops in the strips and channels lay up to 187 um from a
# register, and that much wire on leaves that clock the capture registers made them later.
# A partition's own spare tree would be its earliest branch (115 ps behind the slice's pin
# at FF against 133 for its result registers), which the top takes from the slice's view
# as the result registers' latency. On the clock net ahead of the tree, the top's spare
# flops made its register tree 16 ps longer at FF. The spares are held from here on,
# since the tree builder stops at a held sink (ODB-0370).
proc spare_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

if {[info exists spare_clock_root]} {
  set registers {}
  array set leaf_root {}
  foreach inst [[block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    if {![info exists leaf_root([$leaf getName])]} {
      set leaf_root([$leaf getName]) [clock_root [$inst findITerm CLK]]
    }
    if {$leaf_root([$leaf getName]) eq $spare_clock_root} {
      lappend registers [list $leaf {*}[$inst getLocation]]
    }
  }
  if {[llength $registers] == 0} {
    error "no register of $spare_clock_root"
  }
  set report [open $layout_dir/reports/spare_clocks.txt w]
  foreach inst [spare_flops] {
    lassign [$inst getLocation] x y
    set best ""
    foreach entry $registers {
      lassign $entry leaf leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    [$inst findITerm CLK] connect $best
    puts $report [format "%s on %s, %.1f um from its nearest register" [$inst getName] [$best getName] [microns $best_distance]]
  }
  close $report
} else {
  set tap [[block] findITerm $spare_clock_tap]
  if {$tap eq "NULL" || [$tap getNet] eq "NULL"} {
    error "no clock net at $spare_clock_tap for the spare flops"
  }
  foreach iterm [[$tap getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
      set tap [[$iterm getInst] findITerm Y]
    }
  }
  set spare_clock_net [odb::dbNet_create [block] clock_spares]
  $spare_clock_net setSigType CLOCK
  set spare_root [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $clock_buffers 0]] clock_spares_root]
  [$spare_root findITerm A] connect [$tap getNet]
  [$spare_root findITerm Y] connect $spare_clock_net
  $spare_root setLocation {*}[[$tap getInst] getLocation]
  $spare_root setPlacementStatus PLACED
  $spare_root setDoNotTouch 1
  foreach inst [spare_flops] {
    [$inst findITerm CLK] connect $spare_clock_net
  }
  estimate_parasitics -placement
  clock_tree_synthesis -clk_nets clock_spares -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
  set_propagated_clock [all_clocks]
}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement

# Partition clock pins
# The tree meets a partition's clock pin with the latency of the partition's latest
# registers (max_clock_tree_path of its view), but a slice's result registers are among
# its earliest (min_clock_tree_path). Where they clock well ahead of the top registers
# that capture them, each of those paths needs hold buffers. Clock buffers in front of
# the pin bring the result registers to their captures' mean arrival at FF, within
# half a buffer, and never by more than the slice's port budgets allow at SS.
proc view_clock_tree_path {master type slew} {
  foreach file [macro_liberty FF] {
    if {[file tail $file] eq "${master}_FF.lib"} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set start [string first "pin(\"clk\")" $text]
      if {$start < 0} {
        error "$file: no clk pin"
      }
      set pin_text [string range $text $start end]
      if {![regexp "timing_type : $type;.*?cell_rise\\((\\w+)\\).*?values\\(\"(\[^\"\]+)\"" $pin_text -> template values]} {
        error "$file: no $type arc"
      }
      if {![regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"" $text -> slews]} {
        error "$file: no index of $template"
      }
      set slews [split $slews ,]
      set values [split $values ,]
      for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      set share [expr {double($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    }
  }
  error "no FF view of $master"
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {[info exists clock_pin_alignment]} {
  set report [open $layout_dir/reports/clock_pin_delays.txt w]
  foreach {inst captures limit} $clock_pin_alignment {
    set pin [get_pins $inst/clk]
    set iterm [[block] findITerm $inst/clk]
    set capture_pins [get_pins -quiet $captures]
    if {[llength $capture_pins] == 0} {
      error "$inst: no capture register matches $captures"
    }
    estimate_parasitics -placement
    set start_late [get_property $pin arrival_max_rise]
    set start_early [get_property $pin arrival_min_rise]
    set capture [mean_arrival $capture_pins arrival_min_rise]
    set master [[[block] findInst $inst] getMaster]
    set result_latency [view_clock_tree_path [$master getName] min_clock_tree_path [get_property $pin slew_min_rise]]
    set count 0
    while {1} {
      set gap [expr {$capture - [get_property $pin arrival_min_rise] - $result_latency}]
      if {$gap < $clock_pin_delay_step / 2} {
        break
      }
      lassign [pin_location $iterm] x y
      set name ${inst}_clock_delay
      set buffer [insert_buffer -buffer_cell $clock_pin_delay_buffer -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name]
      set buffer [[block] findInst [get_full_name $buffer]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      estimate_parasitics -placement
      if {[get_property $pin arrival_max_rise] - $start_late > $limit} {
        remove_buffers [get_cells [$buffer getName]]
        estimate_parasitics -placement
        break
      }
      set_dont_touch [get_cells [$buffer getName]]
      incr count
    }
    puts $report [format "%s: %d buffers; result registers %.1f ps behind the pin at FF, captures at %.1f ps; pin late %.1f to %.1f ps, early %.1f to %.1f ps; gap left %.1f ps" \
      $inst $count $result_latency $capture $start_late [get_property $pin arrival_max_rise] \
      $start_early [get_property $pin arrival_min_rise] \
      [expr {$capture - [get_property $pin arrival_min_rise] - $result_latency}]]
  }
  close $report
  detailed_placement
}

# Repair with the tree
# The constraints are read again so that port budgets count from the tree's mean
# arrival. scan_en is left free, with the shift mode's minimum input delay, so that the
# shift paths into SI and SE get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
if {[info exists input_hold_allowance]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$input_hold_allowance}] \
    [get_ports $input_hold_ports]
}
estimate_parasitics -placement
repair_timing -setup -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_clock_skew > $layout_dir/reports/clock_skew.rpt
report_design_area
save_stage cts
