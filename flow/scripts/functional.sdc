# Functional constraints of the level
# The flow copies this file into its results folder, so it names the
# constraints by their full path, from which they find their own parts.
source $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME)_func.sdc

# Hold margin of the SRAM inputs
# Behind the tree, the SRAM clock pins take a hold uncertainty of their own,
# which replaces the clock's there, so that hold repair keeps more slack at
# the SRAM inputs alone.
if {[info exists ::clock_tree_built] && [info exists ::env(MACRO_HOLD_UNCERTAINTY)]} {
  set macro_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] -filter "name == clk"]
  if {[llength $macro_clock_pins] > 0} {
    set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
  }
}

# Hold margin of the partition inputs
# At the top, the estimate reads the clock at the partitions' clock pins
# earlier than sign-off's extraction, so their inputs take a hold uncertainty
# of their own that holds the measured gap as well.
if {[info exists ::clock_tree_built] && [info exists ::env(PARTITION_HOLD_UNCERTAINTY)]} {
  set partition_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pe_cluster"] -filter "name == clk_core"]
  if {[llength $partition_clock_pins] > 0} {
    set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) $partition_clock_pins
  }
}
