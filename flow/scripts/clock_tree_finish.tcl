# Clock tree completion and timing repair

source $::env(LAYOUT_SCRIPTS)/macro_clocks.tcl
source $::env(LAYOUT_SCRIPTS)/clock_balance.tcl
set block [ord::get_db_block]

# Hang the SRAM clock pins on the register tree
hang_macro_clock_pins $block $::macro_clock_pins

# Even out the leaves and the clock gates
# Their drivers are sized until the groups of registers below them arrive
# within a few picoseconds of each other, or, where the trunk script names a
# target (the top), of the registers inside the partitions.
set_propagated_clock [all_clocks]
balance_clock_groups 4.0 6 [expr {[info exists ::clock_group_target] ? $::clock_group_target : ""}]
detailed_placement

# Order the scan chains by clock leaf
source $::env(LAYOUT_SCRIPTS)/scan_order.tcl

# Buffer the scan enable
# Repair passes over nets under case analysis, and the functional constraints
# hold scan_en at 0, so it is repaired with the case analysis lifted. It
# drives every scan flip-flop and clock gate, and the margin covers what
# routing adds to its slew, since later repairs see it constant again.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# Read the constraints again with the tree built
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Take the layer parasitics again
# The trunk's clock wire values replaced them while the tree was built.
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

puts "Clock tree built"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold against the tree and legalize
source $::env(LAYOUT_SCRIPTS)/hold_repair.tcl
set ::setup_repair_stage_args [env_var_or_empty CLOCK_TREE_SETUP_REPAIR_ARGS]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
