# Clock trees, then setup and hold repair at both corners

source [file join [file dirname [info script]] setup.tcl]
load_stage placed 1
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
      if {[[$other getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$other_inst getMaster] getName]]} {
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
