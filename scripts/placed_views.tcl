# Netlist and estimated parasitics of a placed level, for flat timing ahead of routing

source [file join [file dirname [info script]] .. flow setup.tcl]

# No constraints are read, so that nets held by case analysis in one mode are estimated too.
read_libraries SS
read_db $layout_dir/placed.odb
source $platform/setRC.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
estimate_parasitics -placement -spef_file $out_dir/$level.spef
write_verilog $out_dir/$level.v
