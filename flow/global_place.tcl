# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

global_placement -timing_driven -routability_driven -density $place_density

save_stage global_place
