# The small top without the PLL's halo
source [file join $flow_dir floorplan_small_top.tcl]
unset pll_halo
