# The small top without its list of partition masters
source [file join $flow_dir floorplan_small_top.tcl]
unset partition_views
