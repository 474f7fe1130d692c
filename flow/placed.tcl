# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area

save_stage placed
