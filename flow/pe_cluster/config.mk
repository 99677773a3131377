# Partition pe_cluster

export DESIGN_NAME = pe_cluster
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Line store
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# The cells and both SRAMs fill 53.4% of a core twice as tall as wide. At 53%
# the PE's copies of its shift controls took the die to 9,611 um2, over its
# 9,600 um2 goal.
export CORE_UTILIZATION = 53.4
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 0.54
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/pe_cluster_floorplan.tcl
# The PE fences are drawn after the power grid, because pdngen takes regions
# for power domains and would leave them without rails.
export POST_PDN_TCL = $(LAYOUT_SCRIPTS)/pe_cluster_fences.tcl
# Cell names of PE p begin with this, given the group p / 4 and the place p % 4.
export PE_CELL_PREFIX ?= gen_group\[%d\].gen_pe\[%d\].u_pe.
export PE_COUNT = 16

# Pins and power
export IO_CONSTRAINTS = $(LAYOUT_SCRIPTS)/pe_cluster_pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PDN_TCL = $(LAYOUT_SCRIPTS)/pe_cluster_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62

# Scan chains as clock, first scan_in bit and chain count
export SCAN_CHAINS = clk_core 0 8

# Clock tree
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/pe_cluster_clock_trunk.tcl
# Nets above the leaf buffers route on M5 and M6 (MIN_CLK_ROUTING_LAYER to
# MAX_ROUTING_LAYER), while those at the registers take the signal layers.
export MIN_CLK_ROUTING_LAYER = M5
# Nets above the leaf buffers, whose wire report_clock_layers.tcl measures
export CLOCK_TRUNK_NETS = clk_core clock_trunk clock_spine clock_feed_* clock_branch_*
export CLOCK_TRUNK_LAYERS = M5 M6
