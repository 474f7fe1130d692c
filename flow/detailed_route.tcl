# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
load_stage global_route 1
set reports $layout_dir/reports

# The guides are made again from the saved placement, since the database keeps none.
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion_global.rpt

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage detailed_route
