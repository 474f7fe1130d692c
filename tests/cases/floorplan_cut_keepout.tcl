# The small block with a cut keep-out over its SRAM on V4
source [file join $flow_dir floorplan_small.tcl]
set cut_keepouts {{u_bitmap} {V4}}
