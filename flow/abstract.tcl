# Views of a level: the abstract, or the timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# One corner a session, since with several loaded the fast view would take the slow
# clock-to-output and hide hold misses in the level above. MACRO_LIBERTY, where it is
# set, replaces the level's macro views, so that a top model written from the sign-off
# extraction times its partitions by their models of that extraction too.
set corner [expr {$view eq "lef" ? "SS" : $view}]
if {[info exists ::env(MACRO_LIBERTY)]} {
  foreach file [concat [cell_liberty $corner] $::env(MACRO_LIBERTY)] {
    read_liberty $file
  }
} else {
  read_libraries $corner
}
read_db $layout_dir/final.odb

# The views are timed without the constraints' driving cells, since the model would
# otherwise count the clock port's driver into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The abstract keeps the real shapes within ABSTRACT_EDGE um (2) of the edge and closes
# the rest. A view closed over the whole die, edge pins included, left the top's router
# no way onto the pins (10,882 violations); this one left 33. flow/abstract_pins.py then
# gives each pin the shapes of its own metal that the view lists as blockages.
if {$view eq "lef"} {
  write_abstract_lef -bloat_factor 0 -edge_detail $::env(ABSTRACT_EDGE) $views_dir/$level.raw.lef
} else {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    read_spef $layout_dir/final.spef
  }
  write_timing_model -library_name ${level}_$view $views_dir/${level}_$view.lib
}
