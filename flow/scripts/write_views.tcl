# Partition views for the top

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 30 "Write the views one corner a session (CORNERS holds $view_corner)."
}

# Drop the driving cells from the constraints
# The timing model would count the driving cell of every input, the clock
# port's included, into each arc, and the written constraints name the slow
# library, which the fast session lacks.
set source_file [open $::env(RESULTS_DIR)/$stage.sdc]
set view_sdc $::env(OBJECTS_DIR)/${stage}_views.sdc
set view_file [open $view_sdc w]
foreach line [split [read $source_file] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $view_file $line
  }
}
close $source_file
close $view_file

# Load the layout
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Read a routed layout as the open tool extracts it with the kit's rules
# The layout tool's own extraction read the hold of some registers up to
# 15 ps better, and the top's sign-off times the partition by these views.
if {[string index $stage 0] >= 5} {
  source $::env(LAYOUT_SCRIPTS)/routed_hold.tcl
  extract_routed views_$view_corner
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model and the abstract
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Wrote $::env(DESIGN_NAME)_$view_corner.lib and $::env(DESIGN_NAME).lef from $stage"
