# Layout settings common to both levels

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LAYOUT_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# Tool selection and tool-specific hooks
include $(PROJECT_DIR)/tools/layout.mk

export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/pnr/$(DESIGN_NAME)
# The layout tools' results depend on their thread count, so it is pinned:
# release 1.2 was laid out at 8 threads (CI places at 4).
export NUM_CORES ?= 8

# Libraries
# Flip-flops and clock buffers come from the first threshold voltage named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the partition's timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, and the scan flip-flops are swapped in after the
# floorplan, so synthesis and repair must not pick either kind. The platform
# assigns this list itself, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Synthesized netlist
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE ?= $(LAYOUT_SCRIPTS)/functional.sdc
# The flow unsets SDC_FILE after the floorplan, and the clock tree step reads
# the constraints again under this name.
export FLOW_SDC = $(SDC_FILE)

# Floorplan
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Scan
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export SCAN_ENABLE_PORT = scan_en
export TEST_MODE_PORT = test_mode
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out

# Placement
# Timing-driven placement weights nets by slack but keeps none of its own
# buffers and sizes, which went to every net. Repair after placement buffers
# for slew, load and fanout, and after the tree for setup, where the slack is
# short of the margin that keeps release 1.0's setup slack.
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 40

# Spare cells
# Clusters of spare cells join the placement after its first pass, each
# within SPARE_RADIUS (um) of the registers that it serves. Their mix and
# radius are derived in the specification.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/spare_cells.tcl
export SPARE_RADIUS = 12
export SPARE_GATES = inv INVx1_ASAP7_75t_L 2 nand2 NAND2x1_ASAP7_75t_L 1 nor2 NOR2x1_ASAP7_75t_L 1 \
  andor AO21x1_ASAP7_75t_L 1 orand OA21x2_ASAP7_75t_L 1 xor2 XOR2x2_ASAP7_75t_L 1 buf BUFx2_ASAP7_75t_L 1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L 2
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CLEARANCE = 1.0

# Clock tree
# Timing is repaired after the tree in POST_CTS_TCL, once the constraints have
# been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/clock_tree_finish.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Clock gates take a size that drives the first level of their tree.
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
# Each SRAM clock pin gets buffers of its own of this kind.
export CLOCK_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# Clock balancing takes back a step of a driver's size that leaves a clock
# net with more slew than this aim (ps) on the estimates: the constraints'
# 70 ps limit of the clock nets less the 10% slew margin of the repairs.
export CLOCK_SLEW_AIM = 63
# Hold repair takes the kit's hold buffers, which stay out of every other
# repair. Its margins and the slew and capacitance margins of every repair
# are derived in the specification. The SRAM inputs keep 2 ps more, as a hold
# uncertainty on the SRAM clock pins (the constraints' 8 ps and 2 ps).
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export HOLD_SLACK_MARGIN = 12
export MACRO_HOLD_UNCERTAINTY = 10
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Hold of the routed layout
# After detailed routing, hold is repaired again, with each register calibrated
# to an extraction by the open tool with the kit's rules and the platform's via
# values, as sign-off extracts. The window bounds the registers that are read.
export EXTRACTION_EXE ?= $(shell command -v openroad)
export CLOCK_HOLD_UNCERTAINTY = 8
export ROUTED_HOLD_WINDOW = 40
export ROUTED_HOLD_MARGIN = 10
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Global routing
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/global_route_finish.tcl

# Reports
export SKIP_REPORT_METRICS ?= 1
