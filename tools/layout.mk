# Place and route tool for the ORFS flow
export OPENROAD_EXE ?= $(shell command -v laypnr)

# Clock tree options of the router's own
# Without a skew limit its tree builder spends skew on timing. The slew aim
# leaves room for what routing adds below the 70 ps limit of the clock nets.
export CTS_TOOL_ARGS = -max_skew 20 -max_slew 45

# Layer parasitics and repairs
# Each stage reads layout_rc.tcl in place of the platform's layer values, so
# that estimates foretell the extraction that sign-off makes with the kit's
# rules, and repairs leave out the tool's own noise cures.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/tools/layout_rc.tcl

# Hold repair of the routed layout
# After detailed routing the tool repairs hold on its own extraction, with each
# register calibrated to the open tool's extraction (flow/scripts/routed_hold.tcl).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_hold.tcl

# Global route
# The hook keeps the partition's clock trunk on its layers before the flow's
# own repair hook (flow/scripts/hold_repair.tcl), which it sources.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/global_route_start.tcl

# Setup repair options of the router's own
# Setup repair keeps the synthesized logic cones, and after the tree also the
# buffers of earlier repairs. With the spare clusters the repair after the
# tree rebuilt 169 cones of the partition with 91 new inverters, and at the
# top, after sizing alone had met its aim, it replaced 466 buffers by 880
# buffers and inverters. At global route it may take buffers out where a path
# still misses its aim.
export SETUP_REPAIR_ARGS = -skip_remap
export CLOCK_TREE_SETUP_REPAIR_ARGS = -skip_buffer_removal
