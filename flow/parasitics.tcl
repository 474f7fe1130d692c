# Parasitics of one corner from the routed database

source [file join [file dirname [info script]] setup.tcl]
read_libraries $::env(CORNER)
read_db $layout_dir/final.odb
source $platform/setRC.tcl

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
