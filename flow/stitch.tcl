# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage global_place

set db [ord::get_db]
set max_chain_length 400

# Scan flops by clock, spares apart
array set domain_flops {}
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  lappend domain_flops($root) [list $inst $x $y]
}

# Chains by clock
# The level's plan gives each clock its number of chains, in port order, and the
# constraints time each chain's ports to that clock. The ports of a level's own chains
# are the unloaded ones, which take the lowest bits.
set own_chains 0
foreach bterm [[block] getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      incr own_chains
    }
  }
}
set planned 0
array set chains_of {}
foreach {root count} $scan_chain_plan {
  if {![info exists domain_flops($root)]} {
    error "the scan plan names $root, which clocks no scan flop"
  }
  if {[llength $domain_flops($root)] > $count * $max_chain_length} {
    error "$root has [llength $domain_flops($root)] flops, too many for $count chains"
  }
  set chains_of($root) $count
  incr planned $count
}
foreach root [array names domain_flops] {
  if {![info exists chains_of($root)]} {
    error "$root clocks [llength $domain_flops($root)] scan flops, and the scan plan has no chain for it"
  }
}
if {$planned != $own_chains} {
  error "the scan plan has $planned chains, and the level has $own_chains free port pairs"
}

# Order within a chain
# Each clock's flops are cut into vertical strips of equal count, one strip a chain. A chain
# climbs its strip in rows of one bin height, west to east and back, so neighbours in the
# chain are neighbours on the die.
set row_height [dbu 5.0]
proc strip_order {flops} {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend rows [list [expr {$y / $::row_height}] $x $inst]
  }
  set ordered {}
  set current_row ""
  set row_members {}
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row x inst
    if {$row ne $current_row && $current_row ne ""} {
      lappend ordered {*}[order_row $current_row $row_members]
      set row_members {}
    }
    set current_row $row
    lappend row_members [list $x $inst]
  }
  if {$current_row ne ""} {
    lappend ordered {*}[order_row $current_row $row_members]
  }
  return $ordered
}

proc order_row {row members} {
  set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
  set insts {}
  foreach member [lsort -integer $direction -index 0 $members] {
    lappend insts [lindex $member 1]
  }
  return $insts
}

set chains {}
foreach {root count} $scan_chain_plan {
  set flops [lsort -integer -index 1 $domain_flops($root)]
  set strips $chains_of($root)
  set total [llength $flops]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {($strip * $total) / $strips}]
    set last [expr {(($strip + 1) * $total) / $strips - 1}]
    lappend chains [list $root [strip_order [lrange $flops $first $last]]]
  }
}

# Stitching
# SDFH has only QN, so every stage inverts the shifted data. Each chain gets a buffer at its
# scan_in and its scan_out, since every port that switches needs one.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach net [[block] getNets] {
  if {[string match scan_tie_low_* [$net getName]]} {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
set report [open $layout_dir/reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set old_ties {}
set index 0
foreach chain $chains {
  lassign $chain root insts
  if {[llength $insts] > $max_chain_length} {
    error "chain $index has [llength $insts] flops"
  }

  set in_port [[block] findBTerm "scan_in\[$index\]"]
  set out_port [[block] findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no port pair for chain $index"
  }

  set in_net [$in_port getNet]
  if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} {
    error "scan_in\[$index\] already has loads"
  }
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create [block] "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create [block] $buffer_master scan_in_buffer_$index]
  set previous_net [odb::dbNet_create [block] scan_chain_${index}_in]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $previous_net
  $in_buffer setLocation {*}[[lindex $insts 0] getLocation]
  $in_buffer setPlacementStatus PLACED

  set position 0
  foreach inst $insts {
    set si [$inst findITerm SI]
    set tie_net [$si getNet]
    if {$tie_net ne "NULL"} {
      $si disconnect
      dict set old_ties [$tie_net getName] 1
    }
    $si connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create [block] scan_chain_${index}_q_$position]
      $qn connect $previous_net
    }
    puts $report "$index\t$position\t[$inst getName]\t$root"
    incr position
  }

  # The RTL drives scan_out low through a port buffer until now: its input moves to the
  # chain's last flop.
  set out_net [$out_port getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
    }
    set out_buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$index]
    [$out_buffer findITerm Y] connect $out_net
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous_net
  incr index
}
close $report

# Tie cells that held SI low until now
foreach name [dict keys $old_ties] {
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  } else {
    error "tie net $name still has loads"
  }
}
global_connect

# Summary
foreach {root count} $scan_chain_plan {
  puts "scan stitch: $root [llength $domain_flops($root)] flops in $chains_of($root) chains"
}

save_stage stitch
write_verilog $layout_dir/stitch.v
