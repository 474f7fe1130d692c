# Floorplan: outline, rows, tracks and fixed blocks

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(FUNC_SDC)

# Outline and rows
# The core fills the die: a partition's pins sit on its own edge, and the top has no ring.
set die [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $die -core_area $die -site $site

# Tracks
source $platform/openRoad/make_tracks.tcl

# Macros
# Locations snap down to the site width in x and to the M4 pitch in y, which puts
# every macro pin on an M4 track.
set site_width 0.054
set m4_pitch 0.048
foreach {master_name slots} $macro_plan {
  set instances {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend instances [$inst getName]
    }
  }
  set instances [lsort -dictionary $instances]
  if {[llength $instances] != [llength $slots]} {
    error "$master_name: [llength $instances] instances for [llength $slots] slots"
  }
  foreach name $instances slot $slots {
    lassign $slot x y orientation
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "placed $name ($master_name) at $x $y $orientation"
  }
}

# Blocks by instance
# A mirrored block keeps its M4 pins on track when its origin plus its height lies
# half a pitch off the track grid.
if {[info procs block_plan] ne ""} {
  set m5_pitch 0.048
  foreach {name x y orientation} [block_plan] {
    set master [[[block] findInst $name] getMaster]
    set height [microns [$master getHeight]]
    set x [expr {floor($x / $m5_pitch + 1e-6) * $m5_pitch}]
    set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
    if {$orientation eq "MX"} {
      set offset [expr {fmod($y + $height - $m4_pitch / 2, $m4_pitch)}]
      set y [expr {$y - $offset}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "placed %s (%s) at %.3f %.3f %s" $name [$master getName] $x $y $orientation]
  }
}

# Routing keep-outs over blocks
foreach {name layers} [expr {[info exists routing_keepouts] ? $routing_keepouts : {}}] {
  set box [[[block] findInst $name] getBBox]
  foreach layer $layers {
    odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach {names layers} [expr {[info exists cut_keepouts] ? $cut_keepouts : {}}] {
  foreach name $names {
    set box [[[block] findInst $name] getBBox]
    foreach layer $layers {
      odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

save_stage floorplan
