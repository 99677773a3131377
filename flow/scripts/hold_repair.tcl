# Setup and hold repair

# Keep the flow's repair under another name
if {[info commands flow_repair_timing] eq ""} {
  rename repair_timing_helper flow_repair_timing
}

# Repair setup, then hold with the kit's hold buffers
# Setup repair also takes the tool's options of SETUP_REPAIR_ARGS and those
# that the stage gives in setup_repair_stage_args.
# The hold buffers stay on the don't-use list for every other repair, which
# would take them for small plain buffers.
proc repair_timing_helper {args} {
  set stage_args [expr {[info exists ::setup_repair_stage_args] ? $::setup_repair_stage_args : {}}]
  flow_repair_timing -setup {*}[env_var_or_empty SETUP_REPAIR_ARGS] {*}$stage_args {*}$args
  set hold_cells [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  unset_dont_use $hold_cells
  flow_repair_timing -hold {*}$args
  set_dont_use $hold_cells
}
