# Hold repair of the routed layout by the layout tool

source $::env(LAYOUT_SCRIPTS)/routed_hold.tcl
set_dont_use $::env(DONT_USE_CELLS)
calibrate_routed_hold

# Repair hold on the tool's own extraction, with the hold buffers
# Ends that meet the margin get nothing more, so that only the few that miss
# it take buffers.
set hold_cells [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
unset_dont_use $hold_cells
hold_clock_cells
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)" -hold_args "-hold_missed_only"
set_dont_use $hold_cells
release_clock_cells

restore_routed_hold
report_routed_hold
