# The small top on a die of 1.583:1
source [file join $flow_dir floorplan_small_top.tcl]
set die_width 158.3
