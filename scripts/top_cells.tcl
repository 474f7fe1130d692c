# Count, area and leakage of a routed level's own cells at one corner (the top unless LEVEL names another)

set corner $::env(CORNER)
set odb $::env(ODB)
set spef $::env(SPEF)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Inputs
foreach input [list $odb $spef] {
  if {![file isfile $input]} {
    error "missing input: $input"
  }
}

# Flow settings of the level
if {![info exists ::env(LEVEL)]} {
  set ::env(LEVEL) rxv_top
}
set ::env(LAYOUT_DIR) [file dirname $odb]
source flow/setup.tcl
foreach file [concat [cell_liberty $corner] [macro_liberty $corner]] {
  if {![file isfile $file]} {
    error "missing input: $file"
  }
}

# Design
read_libraries $corner
read_db $odb
read_spef $spef
source [file join [file dirname [info script]] spef_match.tcl]
check_spef_match $spef

# Hold buffers by name: hold<N> from the resizer's repair, eco<round>_hold_<N> from flow/eco.tcl
proc is_hold_buffer {name} {
  regexp {^(hold[0-9]+|eco[0-9]+_hold_[0-9]+)$} $name
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Every other standard cell is the top's own. Blocks (partitions, PLL, SRAM) are left out.
proc cell_group {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [lsearch -exact $::fill_cells $name] >= 0} {
    if {[string match DECAP* $name]} {
      return decap
    }
    return fill
  }
  if {![string match CORE* $type]} {
    return block
  }
  if {[is_hold_buffer [$inst getName]]} {
    return hold
  }
  return cell
}

proc flavor {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    error "no threshold flavor in master [$master getName]"
  }
  return $flavor
}

# Count and area
foreach group {cell hold fill decap tap block} {
  set count($group) 0
  set area($group) 0.0
}
foreach flavor {R L SL} {
  set vt_count($flavor) 0
  set vt_area($flavor) 0.0
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set group [cell_group $inst]
  incr count($group)
  set area($group) [expr {$area($group) + [master_area $master]}]
  if {$group in {cell hold}} {
    set flavor [flavor $master]
    incr vt_count($flavor)
    set vt_area($flavor) [expr {$vt_area($flavor) + [master_area $master]}]
  }
}

# Static state
# The kit gives leakage per state, with conditions on the inputs and the output together,
# and the timer weighs each state by the product of its pins' probabilities as if they were
# independent. At the default duty of 0.5 a buffer then counts half its leakage. Every input
# port and every block output is held low without switching instead, so that each cell sits
# in exactly one state. A pin whose state the timer did not derive ends the session.
set_power_activity -input -activity 0 -duty 0
foreach inst [[block] getInsts] {
  if {[cell_group $inst] eq "block"} {
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set_power_activity -pins $outputs -activity 0 -duty 0
  }
}
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[cell_group [sta::sta_to_db_inst $inst]] ni {cell hold}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "unknown"} {
      error "no state derived for [get_full_name $pin]"
    }
  }
}

# Leakage
# A cell that the timer cannot find or that has no Liberty model ends the session, so that
# no cell is counted with a leakage of zero.
set scene [sta::cmd_scene]
set leakage(cell) 0.0
set leakage(hold) 0.0
foreach flavor {R L SL} {
  set vt_leakage($flavor) 0.0
}
set timed 0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set group [cell_group $db_inst]
  if {$group ni {cell hold}} {
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    error "no Liberty model for [get_full_name $inst] ([[$db_inst getMaster] getName])"
  }
  set watts [lindex [sta::instance_power $inst $scene] 2]
  if {![string is double -strict $watts]} {
    error "no leakage for [get_full_name $inst]: '$watts'"
  }
  set leakage($group) [expr {$leakage($group) + $watts}]
  set flavor [flavor [$db_inst getMaster]]
  set vt_leakage($flavor) [expr {$vt_leakage($flavor) + $watts}]
  incr timed
}
if {$timed != $count(cell) + $count(hold)} {
  error "the timer sees $timed of the [expr {$count(cell) + $count(hold)}] own cells"
}

# Cross-check of the area
with_output_to_variable report { report_design_area }
set design_area {}
foreach line [split [string trim $report] \n] {
  if {[regexp {^Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization\.$} $line -> design_area]} {
    continue
  }
  error "unparsed line of report_design_area: '$line'"
}
if {$design_area eq ""} {
  error "report_design_area gave no design area"
}

set summary [open $out_dir/summary.txt w]
puts $summary "corner $corner"
puts $summary "odb $odb"
puts $summary "spef $spef"
foreach group {cell hold fill decap tap block} {
  puts $summary [format "%s %d %.4f" $group $count($group) $area($group)]
}
foreach flavor {R L SL} {
  puts $summary [format "vt %s %d %.4f %.6e" $flavor $vt_count($flavor) $vt_area($flavor) $vt_leakage($flavor)]
}
puts $summary [format "leakage_w %.6e %.6e" $leakage(cell) $leakage(hold)]
puts $summary "design_area_um2 $design_area"
dict for {origin pins} $origins {
  puts $summary "state_origin $origin $pins"
}
puts $summary end
close $summary
