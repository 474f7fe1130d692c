# The small top on a die of 1.617:1
source [file join $flow_dir floorplan_small_top.tcl]
set die_width 161.7
