# Nets that can take a spare inverter pair: one driver and one load, short, near a spare group

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
load_stage final 1
read_spef -corner SS $::env(SPEF_SS)
read_spef -corner FF $::env(SPEF_FF)

set min_setup 100
set min_hold 30
set max_span 15.0
set max_distance 15.0

# Spare inverters
set spares {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_g(\d+)_inv1$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend spares [list [$inst getName] [microns $x] [microns $y]]
  }
}
puts "eco_candidates: [llength $spares] spare inverters"

set candidates {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [string match spare_* [$net getName]]} {
    continue
  }
  set driver {}
  set load {}
  foreach iterm $iterms {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  if {$driver eq {} || $load eq {}} {
    continue
  }
  # Scan, enable and clock pins are left out, since the shift mode and the tree time them too.
  if {[[$load getMTerm] getName] in {SI SE CLK ENA} || [[[$load getInst] getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$net getTermBBox]
  set span [microns [expr {[$box dx] + [$box dy]}]]
  if {$span > $max_span} {
    continue
  }
  set pin [get_pins -quiet [$load getName]]
  if {$pin eq {}} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    continue
  }
  if {$setup < $min_setup || $hold < $min_hold} {
    continue
  }
  lassign [$load getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set nearest {}
  set distance 1e9
  foreach spare $spares {
    lassign $spare name spare_x spare_y
    set d [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $name
    }
  }
  if {$distance > $max_distance} {
    continue
  }
  lappend candidates [list [$net getName] [$driver getName] [$load getName] $span $setup $hold $nearest $distance]
}

set out [open $::env(CANDIDATES) w]
puts $out [format "%-40s %-44s %-44s %8s %8s %8s %-18s %8s" net driver load span_um setup_ps hold_ps spare distance_um]
foreach entry [lsort -real -index 7 $candidates] {
  lassign $entry net driver load span setup hold spare distance
  puts $out [format "%-40s %-44s %-44s %8.2f %8.1f %8.1f %-18s %8.2f" $net $driver $load $span $setup $hold $spare $distance]
}
close $out
puts "eco_candidates: [llength $candidates] nets written to $::env(CANDIDATES)"
