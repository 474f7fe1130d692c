# Electrical and setup repair after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage stitch

estimate_parasitics -placement

# The functional constraints hold scan_en and test_mode by case analysis, which would
# leave their ports and nets unbuffered, so port buffering and the repair run without it. Both need a buffer tree
# for the shift mode.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports

# Setup repair at placement keeps the ports' register-to-pin paths, which global
# placement does not pull to their pins, within the period before the clock tree.
repair_timing -setup -skip_pin_swap
report_design_area

save_stage repair_design
