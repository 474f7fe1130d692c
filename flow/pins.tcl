# Pins by interface side

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Side constraints
set planned {}
foreach {edge begin end patterns} $pin_plan {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "pin plan: nothing matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $begin]-[format %.3f $end]
  set planned [concat $planned $names]
}

# Every signal port needs a side
foreach port [get_ports *] {
  if {[lsearch -exact $planned [get_full_name $port]] < 0} {
    error "pin plan: port [get_full_name $port] has no side"
  }
}

# Pins clear of the lowest straps
# Those straps reach the rails through via stacks whose landing pads leave no room for a
# pin's wire beside them, so the top and bottom edges keep pins 0.3 um away from them.
lassign [lindex $grid_straps 0] layer width spacing pitch offset
set core [[block] getCoreArea]
set core_west [microns [$core xMin]]
set die_east [microns [[[block] getDieArea] xMax]]
set keepouts {}
for {set x [expr {$core_west + $offset}]} {$x < $die_east} {set x [expr {$x + $pitch}]} {
  set begin [format %.3f [expr {$x - 0.3}]]
  set end [format %.3f [expr {$x + 2 * $width + $spacing + 0.3}]]
  lappend keepouts -exclude bottom:$begin-$end -exclude top:$begin-$end
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 -min_distance $pin_min_distance -min_distance_in_tracks {*}$keepouts

save_stage pins
