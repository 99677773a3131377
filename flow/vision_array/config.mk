# Top vision_array

export DESIGN_NAME = vision_array
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Macros and the routed partition's views
export PARTITION_RESULTS ?= $(PROJECT_DIR)/build/pe_cluster/final
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PARTITION_RESULTS)/pe_cluster.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES += $(PARTITION_RESULTS)/pe_cluster_slow.lib
export FAST_LIB_FILES += $(PARTITION_RESULTS)/pe_cluster_fast.lib
export TYPICAL_LIB_FILES += $(PARTITION_RESULTS)/pe_cluster_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The instruction store stands at the west end. East of it, four partitions
# stand side by side with channels between them, over a south strip that
# holds the ingress FIFO and the top's logic. A channel east of partition 3
# holds the buffers of the east exchange ports.
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_RESULTS)/pe_cluster.lef)
STORE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef)
export CHANNEL_WIDTH = 6.48
# The south strip is taller than the 33.6 um FIFO SRAMs need, because at 36 um
# the wires round the FIFO overflowed 1.4% of the die in global routing.
export SOUTH_STRIP_HEIGHT = 45.36
export CORE_MARGIN = 1.08
# The die is rounded up to whole sites and rows.
DIE_WIDTH := $(shell awk 'BEGIN { w = 2 * $(CORE_MARGIN) + $(word 1,$(STORE_SIZE)) + 4 * $(word 1,$(PARTITION_SIZE)) + 5 * $(CHANNEL_WIDTH); \
  printf "%.3f", (int(w / 0.054) + 1) * 0.054 }')
DIE_HEIGHT := $(shell awk 'BEGIN { h = 2 * $(CORE_MARGIN) + $(word 2,$(PARTITION_SIZE)) + $(SOUTH_STRIP_HEIGHT); \
  printf "%.3f", (int(h / 0.27) + 1) * 0.27 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN) }')
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/vision_array_floorplan.tcl
# Width of the lane without cells in front of each FIFO SRAM's pin edge,
# beyond its halo
export FIFO_PIN_LANE = 2.16

# Pins and power
export IO_CONSTRAINTS = $(LAYOUT_SCRIPTS)/vision_array_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PDN_TCL = $(LAYOUT_SCRIPTS)/vision_array_pdn.tcl
export POST_PDN_TCL = $(LAYOUT_SCRIPTS)/vision_array_pin_edges.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Revision tie cells
# The tie cells of ID are kept from the floorplan's tie repair on, and after
# global placement each gets a tie of the other polarity beside it.
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/revision_ties.tcl
export PRE_RESIZE_TCL = $(LAYOUT_SCRIPTS)/revision_ties.tcl

# Placement
export PLACE_DENSITY = 0.65

# Scan chains as clock, first scan_in bit and chain count
# Bits 0 to 31 belong to the partitions, whose chains the RTL joins to the ports.
export SCAN_CHAINS = clk_core 32 4 clk_pix 36 1 clk_reg 37 1

# Clock tree
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/vision_array_clock_spine.tcl
# Nets above the leaf buffers route on M6 and M7 (MIN_CLK_ROUTING_LAYER to
# MAX_ROUTING_LAYER), while those at the registers take the signal layers.
export MIN_CLK_ROUTING_LAYER = M6
# The delay chain holds the top registers back towards the latency inside the
# partitions, and the top registers hang on leaves of equal count. It has one
# stage for the branch buffer on the way to the partitions, five for the
# partitions' own trees, and one more so that the leaf buffers reach that
# latency at sizes that keep the leaves' slew within the clock aim.
export CLOCK_DELAY_STAGES = 7
export CLOCK_TOP_LEAVES = 14

# Hold margin of the partition inputs
# Their clock pins take 9 ps more hold uncertainty than the clock's 8 ps
# before routing, the gap that the correlation with sign-off measured there.
export PARTITION_HOLD_UNCERTAINTY = 17

# Reports
export PRE_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/vision_array_final_rc.tcl

# GDS
# The partitions' own GDS is merged into the top's.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/pe_cluster/final/pe_cluster.gds

# Setup margin of the top
# Setup repair at the top aims at 80 ps. At the partition's 40 ps the top's
# input paths into the instruction link were left at that aim and sign-off
# read 95.7 ps, 20 ps under release 1.1's 115.8 ps.
export SETUP_SLACK_MARGIN = 80
