# Netlist and estimated parasitics of a placed level, for power runs before routing

source [file join [file dirname [info script]] .. flow setup.tcl]
load_stage placed

estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog $::env(NETLIST_OUT)
