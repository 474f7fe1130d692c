# Spare cells in groups over the placed logic, after detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage placed

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Placed logic in bins
# A bin of spare_bin um is to be covered when a standard cell's centre lies in it. A group
# placed at a bin's centre covers every bin whose centre lies within spare_reach of it.
set bin [dbu $spare_bin]
set reach [expr {int(round($spare_reach / $spare_bin))}]
set logic_area 0.0
array set cells_in {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [physical_only $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "[$inst getName] is already in the design"
  }
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  set cells_in($key) 1
}

# Repair, the tree and hold repair add cells later wherever rows run, so every bin that a
# row crosses is covered too, and so is each pin, beside which its port buffer goes.
foreach row [[block] getRows] {
  set box [$row getBBox]
  set by [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    set cells_in($bx,$by) 1
  }
}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    set cells_in($key) 1
  }
}

# Groups by a sweep
# The first bin not yet covered, from west to east and then south to north, takes the
# group that covers it and the most bins not yet covered. A greedy cover of the whole
# level left small gaps along the strips' edges that took a group each: 101 groups at the
# top against 82 from the sweep.
proc reach_bins {key} {
  lassign [split $key ,] bx by
  set found {}
  for {set dx -$::reach} {$dx <= $::reach} {incr dx} {
    set span [expr {$::reach - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set other [expr {$bx + $dx}],[expr {$by + $dy}]
      if {[info exists ::cells_in($other)]} {
        lappend found $other
      }
    }
  }
  return $found
}

set order {}
foreach key [array names cells_in] {
  lappend order [concat [split $key ,] $key]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
array set covered {}
set anchors {}
foreach entry $order {
  set key [lindex $entry 2]
  if {[info exists covered($key)]} {
    continue
  }
  set best ""
  set best_count -1
  foreach candidate [reach_bins $key] {
    set count 0
    foreach other [reach_bins $candidate] {
      if {![info exists covered($other)]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend anchors $best
  foreach other [reach_bins $best] {
    set covered($other) 1
  }
}

# Rows beside each anchor
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

# Groups
set low_master [[ord::get_db] findMaster [dict get $spare_mix tielo]]
set spare_area 0.0
set report [open $layout_dir/reports/spares.txt w]
set group 0
foreach anchor $anchors {
  lassign [split $anchor ,] bx by
  set x [expr {$bx * $bin + $bin / 2}]
  set y [expr {$by * $bin + $bin / 2}]
  set prefix [format spare_g%03d $group]

  # The three rows nearest the anchor
  set near {}
  foreach row $rows {
    lassign $row x_min x_max row_y orient
    set distance [expr {abs($row_y - $y) + max(0, $x_min - $x, $x - $x_max)}]
    lappend near [list $distance $row_y $orient $x_min $x_max]
  }
  set near [lrange [lsort -integer -index 0 $near] 0 2]

  set low [odb::dbNet_create [block] ${prefix}_low]
  set cells {}
  foreach {kind master_name} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare mix: no master $master_name"
    }
    set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
    lappend cells $inst
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    # The flop's clock pin stays open here and joins a leaf of the tree once it is built.
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && !([string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "CLK")} {
        $iterm connect $low
      }
    }
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low
    }
  }

  # Cells fill the nearest rows in turn, centred on the anchor, and are legalized below.
  set widths [lrepeat [llength $near] 0]
  set placed_in [lrepeat [llength $near] {}]
  foreach inst $cells {
    set index 0
    for {set r 1} {$r < [llength $near]} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $index]} {
        set index $r
      }
    }
    lset widths $index [expr {[lindex $widths $index] + [[$inst getMaster] getWidth]}]
    lset placed_in $index [concat [lindex $placed_in $index] [list $inst]]
  }
  set site_width [dbu 0.054]
  foreach entry $near row_cells $placed_in row_width $widths {
    lassign $entry distance row_y orient x_min x_max
    set cell_x [expr {max($x_min, min($x_max - $row_width, $x - $row_width / 2))}]
    set cell_x [expr {$x_min + ($cell_x - $x_min) / $site_width * $site_width}]
    foreach inst $row_cells {
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
  }

  # Logic cells, ties and the tie net are held from here on. The flop and the clock gate
  # are held only once the tree is built, since the tree builder stops at a held sink.
  foreach inst $cells {
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1

  puts $report [format "%s %.2f %.2f %d cells" $prefix [microns $x] [microns $y] [llength $cells]]
  incr group
}

detailed_placement
check_placement -verbose

set share [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]
puts $report [format "groups %d, spare area %.2f um2, %.2f%% of %.2f um2 of standard cells" \
  $group $spare_area $share [expr {$logic_area + $spare_area}]]
close $report
puts [format "spares: %d groups, %.2f um2, %.2f%% of the standard-cell area" $group $spare_area $share]
if {$share < 1.0 || $share > 4.0} {
  error [format "spare share %.2f%% lies outside 1%% to 4%%" $share]
}

save_stage spares
