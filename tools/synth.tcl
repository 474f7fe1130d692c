# Synthesis of one level with gatesyn; tools/synth.mk sets the environment

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)
set_thread_count $threads

# Slow corner cells
# Flops, latches and clock gates come from the RVT and LVT sequential libraries only, so that no
# register or clock gate is SLVT. SLVT is offered for combinational cells.
set cells $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT} {
    lappend libraries $cells/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend libraries $cells/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $cells/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $cells/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $cells/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach flavour $env(SYNTH_LOGIC_VT) {
    lappend libraries $cells/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend libraries $cells/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $cells/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $cells/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

# Macros last, since the first library sets the units
foreach macro $env(SYNTH_MACRO_LIBS) {
    lappend libraries $macro
}
read_liberty $libraries

read_lef -tech $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, not from the clock source, so the
# estimate takes no clock tree ahead of the ports.
set_layout_estimate -figures {latency 0 latency_growth 0}

# Cells barred
# The platform's small cells stay barred as in layout. Scan flops come in at scan insertion. DFFHQx4 and
# DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Registers as written
# Keeping every register, uninverted, lets the sign-off register check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set boxes $env(SYNTH_BLACKBOXES)
foreach box $boxes {
    read_rtl -blackbox $box
}
read_slang -top $top {*}$env(SYNTH_RTL)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Inner stages for the equivalence check, when asked for; the netlist is the same either way
set stages {}
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
    file delete -force $env(SYNTH_STAGES)
    set stages [list -stages $env(SYNTH_STAGES)]
}
synthesize -effort $env(SYNTH_EFFORT) {*}$stages

write_netlist $out/$top.v

# Reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/timing_ends.rpt
report_checks -path_count 5 > $out/timing_paths.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_check_types > $out/electrical.rpt

# Cell counts
# Macros and black boxes are counted apart from standard cells. Synchronizer stages stay off the scan
# chains, so they are left out of the flops that set the chain count.
set total 0
set sequential 0
set flops 0
set synchronizer_flops 0
set clock_gates 0
set macros {}
array set flavours {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        lappend macros $master
        continue
    }
    incr total
    incr flavours($flavour)
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        incr sequential
        incr flops
        if {[string match *sync_first* [get_full_name $cell]] || [string match *sync_second* [get_full_name $cell]]} {
            incr synchronizer_flops
        }
    } elseif {[regexp {^(ICG|DHL|DLL)} $master]} {
        incr sequential
        incr clock_gates
    }
}

set report [open $out/cell_count.rpt w]
puts $report "level $top"
puts $report "cells $total"
puts $report "sequential $sequential"
puts $report "flops $flops"
puts $report "synchronizer_flops $synchronizer_flops"
puts $report "scan_flops [expr {$flops - $synchronizer_flops}]"
puts $report "clock_gates $clock_gates"
foreach flavour {R L SL} {
    puts $report "vt_$flavour $flavours($flavour)"
}
if {$total > 0} {
    puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $flavours(SL) / $total}]]
}
foreach master [lsort -unique $macros] {
    puts $report "macro $master [llength [lsearch -all -exact $macros $master]]"
}
close $report
