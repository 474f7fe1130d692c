# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage grid

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]

# Flops by kind
# Synchronizer stages (sync_first, sync_second) stay off the chains.
set swap {}
set kept {}
set scan_flops 0
set missing {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    if {[regexp {(^|[./])sync_(first|second)(\\?\[[0-9]+\\?\])?(\$.*)?$} $name]} {
      lappend kept "$name $master"
    } elseif {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
      lappend swap [list $name SDF${edge}x${drive}_$suffix]
    } else {
      lappend missing "$name $master"
    }
  }
}
if {[llength $missing] > 0} {
  puts [join $missing \n]
  error "[llength $missing] flops have no scan twin of the same polarity"
}

# Swap in name order
# SI is tied low until the chains are stitched: one tie cell serves a run of flops
# that are near in name order. The ties are held, since repairs would otherwise give
# every SI pin a tie cell of its own.
set tie_master [$db findMaster $tie_low_master]
set tie_fanout 16
set ties {}
set count 0
foreach entry [lsort -dictionary -index 0 $swap] {
  lassign $entry name scan_name
  if {$count % $tie_fanout == 0} {
    set tie_index [expr {$count / $tie_fanout}]
    set tie [odb::dbInst_create [block] $tie_master scan_tie_low_$tie_index]
    set tie_net [odb::dbNet_create [block] scan_tie_low_$tie_index]
    [$tie findITerm L] connect $tie_net
    lappend ties $tie $tie_net
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "$scan_name is not in the libraries"
  }
  set old [[block] findInst $name]
  set connections {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set new [odb::dbInst_create [block] $scan_master ${name}_scan_swap]
  odb::dbInst_destroy $old
  $new rename $name
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
  [$new findITerm SI] connect $tie_net
  incr count
}
global_connect
foreach {tie tie_net} $ties {
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
}

# Record
set report [open $layout_dir/reports/scan_swap.txt w]
puts $report "swapped $count"
puts $report "already scan $scan_flops"
puts $report "tie cells [expr {($count + $tie_fanout - 1) / $tie_fanout}]"
puts $report "kept [llength $kept]"
foreach entry [lsort $kept] {
  puts $report "  $entry"
}
close $report
puts "scan swap: $count flops swapped, [llength $kept] synchronizer flops kept"

save_stage scan
