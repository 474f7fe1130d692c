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

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage pins
