# Margins, derates, port drive and helpers for every level and mode

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only macros
# The SRAM and register file views exist for one corner only, so they take twice the usual derate.
# The PLL's three views carry the data sheet's single set of figures, so it is treated alike.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 core_pll} {
    set library_cells [get_lib_cells -quiet */$macro]
    if {[llength $library_cells]} {
        set_timing_derate -early -cell_delay 0.90 $library_cells
        set_timing_derate -late -cell_delay 1.10 $library_cells
    }
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Forwarded clock lag
# The parser, DMA engine and scheduler are clocked by core_clk_out, which leaves the top later than the
# mean register clock that every core port budget counts from. The budgets allow this much lag (ps) at
# each corner. A session of one corner takes its own figure. A session of several gives inputs the slow
# corner's figure and outputs the fast corner's, where each binds.
set ::clock_out_lag_allowance {slow 60 typical 45 fast 30}
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set clock_out_input_lag [dict get $::clock_out_lag_allowance $::env(SIGNOFF_ROLE)]
    set clock_out_output_lag $clock_out_input_lag
} elseif {[info exists ::env(CORNER)] && $::env(CORNER) in {SS TT FF}} {
    set clock_out_input_lag [dict get $::clock_out_lag_allowance [dict get {SS slow TT typical FF fast} $::env(CORNER)]]
    set clock_out_output_lag $clock_out_input_lag
} else {
    set clock_out_input_lag [dict get $::clock_out_lag_allowance slow]
    set clock_out_output_lag [dict get $::clock_out_lag_allowance fast]
}

# Data inputs of the two-flop synchronizers clocked by one clock, reset synchronizers aside
proc synchronizer_inputs {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        set name [get_full_name $pin]
        if {[string match *sync_first* $name] && ![string match *reset_sync.* $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Pins of the reset synchronizers that the raw reset reaches
proc reset_synchronizer_pins {} {
    set pins {}
    foreach pin [all_registers -data_pins] {
        if {[string match *reset_sync.sync_first* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    foreach pin [all_registers -async_pins] {
        if {[string match *reset_sync.sync_* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Shorter period of two clocks
# A generated clock may read a period of 0 before timing, so only positive periods count.
proc shorter_period {first second} {
    set periods {}
    foreach clock [list $first $second] {
        set period [get_property [get_clocks $clock] period]
        if {$period > 0} {
            lappend periods $period
        }
    }
    if {![llength $periods]} {
        error "shorter_period: neither $first nor $second has a period"
    }
    tcl::mathfunc::min {*}$periods
}

# Crossing bound
# Paths between unrelated clocks keep a maximum delay, counted without clock latency, and no hold check.
proc bound_crossing {from to bound} {
    # Longest delay the synchronizer or handshake allows
    set_max_delay -ignore_clock_latency -from $from -to $to $bound
    # Hold has no meaning between unrelated clocks
    set_false_path -hold -from $from -to $to
}

# Reset bound
# Raw resets change at any time, so they keep a maximum delay to their synchronizers, counted without
# clock latency, and no hold or removal check.
proc bound_reset {to bound} {
    # Longest delay from the reset source to the synchronizer
    set_max_delay -ignore_clock_latency -to $to $bound
    # The synchronizer takes the reset at any time, so there is no hold or removal check
    set_false_path -hold -to $to
}
