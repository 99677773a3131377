# Project checks on the sign-off runs and the final layouts

STA ?= $(shell command -v sta)
OPENROAD ?= $(shell command -v openroad)
CHECKS_DIR ?= build/checks
SIGNOFF_OUT ?= build/signoff
CHECK_CONSTRAINTS ?= constraints
PARTITION_DESIGN := pe_cluster
TOP_DESIGN := vision_array
CHECK_LEVELS := $(PARTITION_DESIGN) $(TOP_DESIGN)
CHECK_CLOCK := clk_core
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: project-checks check-flat-timing check-flat-parasitics check-clocks check-trunk check-floorplan-targets check-spares \
  check-revision-ties check-clock-slew CHECKS_ALWAYS ir-sensitivity count-instances

project-checks: check-flat-timing check-flat-parasitics check-clocks check-clock-slew check-trunk check-floorplan-targets \
  check-spares check-revision-ties count-instances

# Run every check each time
# The logs do not list the layouts and netlists among their prerequisites,
# because make would then rebuild those through the layout flow. A check
# reads what is there, and fails on what is missing.
CHECKS_ALWAYS:

# Run one check script into a log, and show its figures
# $(1) tool, $(2) script, $(3) what is checked; CHECK_ENVIRONMENT is set for each log.
# A run passes only if the script exits without error and says PASS.
CHECK_LINES = ^(  [A-Za-z]|flat timing|clock|parasitics|starting|final|SLVT|channels|spare|distances|PASS|FAIL|Error|\[ERROR)
define check_run
	@echo "$(3), logged in $@"
	@mkdir -p $(@D)
	@rm -f $@
	@$(CHECK_ENVIRONMENT) $(1) -no_init -no_splash -threads 1 -exit $(2) > $@.part 2>&1; status=$$?; \
	    grep -E '$(CHECK_LINES)' $@.part || tail -n 20 $@.part; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $@.part
	@mv $@.part $@
endef

# Netlists and parasitics of the sign-off runs
# Each level's run leaves layout/final.v and parasitics/SS.spef, FF.spef and TT.spef.
SIGNOFF_OUT_$(PARTITION_DESIGN) ?= $(SIGNOFF_OUT)/$(PARTITION_DESIGN)
SIGNOFF_OUT_$(TOP_DESIGN) ?= $(SIGNOFF_OUT)/$(TOP_DESIGN)
FLAT_INPUTS = $(foreach level,$(CHECK_LEVELS),$(SIGNOFF_OUT_$(level))/layout/final.v \
  $(addprefix $(SIGNOFF_OUT_$(level))/parasitics/,SS.spef FF.spef TT.spef)) \
  scripts/flat_design.tcl $(wildcard $(CHECK_CONSTRAINTS)/$(TOP_DESIGN)_*.sdc $(CHECK_CONSTRAINTS)/design_rules.sdc)
flat_environment = CHECK_CORNER=$(1) PARTITION_OUT=$(SIGNOFF_OUT_$(PARTITION_DESIGN)) \
  TOP_OUT=$(SIGNOFF_OUT_$(TOP_DESIGN)) TOP_DESIGN=$(TOP_DESIGN) PARTITION_DESIGN=$(PARTITION_DESIGN) \
  MACRO_CELLS="$(MACROS_$(PARTITION_DESIGN)) $(MACROS_$(TOP_DESIGN))"

# Flat timing, every mode at every corner
FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
FLAT_TIMING_LOGS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat_timing/$(mode)_$(corner).log))
flat_mode = $(firstword $(subst _, ,$*))
flat_corner = $(lastword $(subst _, ,$*))

$(FLAT_TIMING_LOGS): CHECK_ENVIRONMENT = $(call flat_environment,$(flat_corner)) \
  CHECK_MODE=$(flat_mode) MAIN_MODE=$(firstword $(FLAT_MODES)) \
  CHECK_SDC=$(CHECK_CONSTRAINTS)/$(TOP_DESIGN)_$(flat_mode).sdc BROADCAST_CELLS='u_broadcast.*'
$(FLAT_TIMING_LOGS): $(CHECKS_DIR)/flat_timing/%.log: $(FLAT_INPUTS) scripts/check_flat_timing.tcl CHECKS_ALWAYS
	$(call check_run,$(STA),scripts/check_flat_timing.tcl,flat timing $(flat_mode) at $(flat_corner))

check-flat-timing: $(FLAT_TIMING_LOGS)

# The flat reading of the parasitics, at every corner
# Nets inside a level must read their SPEF total, and nets across a
# partition's edge the top's part plus at most the partitions' parts.
FLAT_PARASITICS_LOGS := $(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat_parasitics/$(corner).log)

$(FLAT_PARASITICS_LOGS): CHECK_ENVIRONMENT = $(call flat_environment,$*) \
  CHECK_SDC=$(CHECK_CONSTRAINTS)/$(TOP_DESIGN)_$(firstword $(FLAT_MODES)).sdc CHECK_STRIDE=10
$(FLAT_PARASITICS_LOGS): $(CHECKS_DIR)/flat_parasitics/%.log: $(FLAT_INPUTS) scripts/check_flat_parasitics.tcl CHECKS_ALWAYS
	$(call check_run,$(STA),scripts/check_flat_parasitics.tcl,flat parasitics at $*)

check-flat-parasitics: $(FLAT_PARASITICS_LOGS)

# Clock insertion and skew in the main mode, at every corner
CLOCK_LOGS := $(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/clocks/$(corner).log)

$(CLOCK_LOGS): CHECK_ENVIRONMENT = $(call flat_environment,$*) \
  CHECK_SDC=$(CHECK_CONSTRAINTS)/$(TOP_DESIGN)_$(firstword $(FLAT_MODES)).sdc CHECK_CLOCK=$(CHECK_CLOCK) \
  INSERTION_LIMIT=595 SKEW_LIMIT=100
$(CLOCK_LOGS): $(CHECKS_DIR)/clocks/%.log: $(FLAT_INPUTS) scripts/check_clocks.tcl CHECKS_ALWAYS
	$(call check_run,$(STA),scripts/check_clocks.tcl,clock insertion and skew at $*)

check-clocks: $(CLOCK_LOGS)

# Final layouts and the views that they need
FINAL_DEF_$(PARTITION_DESIGN) ?= build/$(PARTITION_DESIGN)/final/$(PARTITION_DESIGN).def
FINAL_DEF_$(TOP_DESIGN) ?= build/$(TOP_DESIGN)/final/$(TOP_DESIGN).def
FINAL_LEF_$(PARTITION_DESIGN) ?= build/$(PARTITION_DESIGN)/final/$(PARTITION_DESIGN).lef
CELL_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach threshold,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(threshold)_1x_220121a.lef)
MACROS_$(PARTITION_DESIGN) := fakeram_256x64
MACROS_$(TOP_DESIGN) := fakeram7_2048x39 fakeregfile_128x64
MACRO_LEFS_$(PARTITION_DESIGN) = $(foreach macro,$(MACROS_$(PARTITION_DESIGN)),$(ASAP7_DIR)/lef/$(macro).lef)
MACRO_LEFS_$(TOP_DESIGN) = $(foreach macro,$(MACROS_$(TOP_DESIGN)),$(ASAP7_DIR)/lef/$(macro).lef) \
  $(FINAL_LEF_$(PARTITION_DESIGN))
layout_environment = CHECK_DESIGN=$* CHECK_DEF=$(FINAL_DEF_$*) CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$*)"

# Trunk layers of the core clock tree, from the specification's clock tree
TRUNK_LAYERS_$(PARTITION_DESIGN) := M5 M6
TRUNK_LAYERS_$(TOP_DESIGN) := M6 M7
TRUNK_LIBS = $(foreach threshold,RVT LVT SLVT,$(foreach family,AO_$(threshold)_TT_nldm_211120.lib.gz \
  INVBUF_$(threshold)_TT_nldm_220122.lib.gz OA_$(threshold)_TT_nldm_211120.lib.gz \
  SIMPLE_$(threshold)_TT_nldm_211120.lib.gz SEQ_$(threshold)_TT_nldm_220123.lib,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(family))) \
  $(foreach macro,$(MACROS_$*),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
TRUNK_LOGS := $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/trunk/$(level).log)

$(TRUNK_LOGS): CHECK_ENVIRONMENT = $(layout_environment) CHECK_LIBS="$(TRUNK_LIBS)" CHECK_CLOCK=$(CHECK_CLOCK) \
  TRUNK_LAYERS="$(TRUNK_LAYERS_$*)" TRUNK_SHARE_MIN=95
$(TRUNK_LOGS): $(CHECKS_DIR)/trunk/%.log: scripts/check_trunk.tcl CHECKS_ALWAYS
	$(call check_run,$(OPENROAD),scripts/check_trunk.tcl,clock trunk layers of $*)

check-trunk: $(TRUNK_LOGS)

# Slew of the clock nets at each level, every mode at every corner
# The constraints limit clock nets to 70 ps; each level is timed on its own
# sign-off netlist and extraction, the top with the partition's views.
BLOCK_VIEWS_$(PARTITION_DESIGN) :=
BLOCK_VIEWS_$(TOP_DESIGN) = build/$(PARTITION_DESIGN)/final/$(PARTITION_DESIGN)_%corner%.lib
CLOCK_SLEW_LOGS :=
define clock_slew_check
CLOCK_SLEW_LOGS += $(CHECKS_DIR)/clock_slew/$(1)/$(2)_$(3).log
$(CHECKS_DIR)/clock_slew/$(1)/$(2)_$(3).log: CHECK_ENVIRONMENT = CHECK_DESIGN=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
  CHECK_OUT=$(SIGNOFF_OUT_$(1)) CHECK_SDC=$(CHECK_CONSTRAINTS)/$(1)_$(2).sdc MACRO_CELLS="$(MACROS_$(1))" \
  BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))"
$(CHECKS_DIR)/clock_slew/$(1)/$(2)_$(3).log: scripts/check_clock_slew.tcl CHECKS_ALWAYS
	$$(call check_run,$(STA),scripts/check_clock_slew.tcl,clock slew of $(1) in $(2) at $(3))
endef
$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call clock_slew_check,$(level),$(mode),$(corner))))))

check-clock-slew: $(CLOCK_SLEW_LOGS)

# Utilization, SLVT share and channels
# The partition's starting utilization comes from the netlist that its floorplan was sized from.
FLOORPLAN_TARGETS_$(PARTITION_DESIGN) = SYNTH_NETLIST=build/$(PARTITION_DESIGN)/synth/$(PARTITION_DESIGN).v \
  START_UTILIZATION=53 START_TOLERANCE=1
FLOORPLAN_TARGETS_$(TOP_DESIGN) = PARTITION_DESIGN=$(PARTITION_DESIGN) CHANNEL_MAX=10
FLOORPLAN_LOGS := $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/floorplan/$(level).log)

$(FLOORPLAN_LOGS): CHECK_ENVIRONMENT = $(layout_environment) $(FLOORPLAN_TARGETS_$*) \
  SLVT_CELLS='*_ASAP7_75t_SL' SLVT_SHARE_MAX=35
$(FLOORPLAN_LOGS): $(CHECKS_DIR)/floorplan/%.log: scripts/check_floorplan_targets.tcl CHECKS_ALWAYS
	$(call check_run,$(OPENROAD),scripts/check_floorplan_targets.tcl,floorplan targets of $*)

check-floorplan-targets: $(FLOORPLAN_LOGS)

# Distance from every register to the nearest spare flip-flop on its clock
# and to the nearest spare gate of each kind
SPARE_CLOCKS_$(PARTITION_DESIGN) := clk_core
SPARE_CLOCKS_$(TOP_DESIGN) := clk_core clk_pix clk_reg
SPARE_LOGS := $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/spares/$(level).log)

$(SPARE_LOGS): CHECK_ENVIRONMENT = $(layout_environment) CHECK_LIBS="$(TRUNK_LIBS)" \
  CHECK_SDC=$(CHECK_CONSTRAINTS)/$*_func.sdc CHECK_CLOCKS="$(SPARE_CLOCKS_$*)" SPARE_DISTANCE_MAX=15
$(SPARE_LOGS): $(CHECKS_DIR)/spares/%.log: scripts/check_spares.tcl CHECKS_ALWAYS
	$(call check_run,$(OPENROAD),scripts/check_spares.tcl,spare cells of $*)

check-spares: $(SPARE_LOGS)

# Revision tie cells of the top, each with its partner of the other polarity
# beside it (specification, section Revision register)
REVISION_TIES_LOG := $(CHECKS_DIR)/revision_ties/$(TOP_DESIGN).log

# REVISION_FLIPPED lists the bits that a metal-only change has moved to the partner.
REVISION_FLIPPED ?=

$(REVISION_TIES_LOG): CHECK_ENVIRONMENT = $(layout_environment) PAIR_DISTANCE_MAX=3 PARTNER_SUFFIX=_flip \
  REVISION_FLIPPED="$(REVISION_FLIPPED)"
$(REVISION_TIES_LOG): $(CHECKS_DIR)/revision_ties/%.log: scripts/check_revision_ties.tcl CHECKS_ALWAYS
	$(call check_run,$(OPENROAD),scripts/check_revision_ties.tcl,revision ties of $*)

check-revision-ties: $(REVISION_TIES_LOG)

# Static drop of the top with the FIFO SRAMs at one and a half times their power
# Sign-off adds the configured macro power to what the SRAM's Liberty gives
# for the workload, 2.8 mW, so each FIFO SRAM draws 5.8 mW at its 3.0 mW
# estimate. One and a half times that, 8.7 mW, needs 5.9 mW configured. The
# run uses copies of the top's configuration and of its shared settings with
# that figure, and reads the partition's whole sign-off run for its power.
IR_SCALED_MACRO := fakeregfile_128x64
IR_SCALED_MW ?= 5.9
IR_SENSITIVITY_DIR = build/ir_sensitivity
IR_SHARED = signoff/$(TOP_DESIGN).common.toml

ir-sensitivity:
	@echo "static drop of $(TOP_DESIGN) with $(IR_SCALED_MW) mW added to each $(IR_SCALED_MACRO)"
	@mkdir -p $(IR_SENSITIVITY_DIR)
	@grep -q '^macro_mw\.$(IR_SCALED_MACRO) = ' $(IR_SHARED) \
	    || { echo "FAIL: $(IR_SHARED) gives no power for $(IR_SCALED_MACRO)"; exit 1; }
	@grep -q '"$(IR_SHARED)"' signoff/$(TOP_DESIGN).toml \
	    || { echo "FAIL: signoff/$(TOP_DESIGN).toml does not include $(IR_SHARED)"; exit 1; }
	@sed 's/^macro_mw\.$(IR_SCALED_MACRO) = .*/macro_mw.$(IR_SCALED_MACRO) = $(IR_SCALED_MW)/' \
	    $(IR_SHARED) > $(IR_SENSITIVITY_DIR)/$(TOP_DESIGN).common.toml
	@sed 's|"$(IR_SHARED)"|"$(IR_SENSITIVITY_DIR)/$(TOP_DESIGN).common.toml"|' \
	    signoff/$(TOP_DESIGN).toml > $(IR_SENSITIVITY_DIR)/$(TOP_DESIGN).toml
	@grep '^macro_mw\.$(IR_SCALED_MACRO)' $(IR_SENSITIVITY_DIR)/$(TOP_DESIGN).common.toml
	$(SIGNOFF) run $(IR_SENSITIVITY_DIR)/$(TOP_DESIGN).toml --only power,ir -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/$(TOP_DESIGN).ir_sensitivity

# Placed instances of all levels
# Standard cells count with buffers, clock tree, scan and spare cells, and
# without fill, decap and tap cells. SRAMs count apart, and the spares are
# also shown apart. Each level counts once for every copy placed above it.
INSTANCE_LOG = $(CHECKS_DIR)/instances.log
PLACED_TARGET := 118000

$(INSTANCE_LOG): scripts/count_instances.py CHECKS_ALWAYS
	@echo "placed instances of all levels, logged in $@"
	@mkdir -p $(@D)
	@$(PYTHON) scripts/count_instances.py \
	    $(foreach level,$(CHECK_LEVELS),--level $(level)=$(FINAL_DEF_$(level)) \
	      --synth $(level)=build/$(level)/synth/$(level).v) \
	    --macros "$(MACROS_$(PARTITION_DESIGN)) $(MACROS_$(TOP_DESIGN))" --target $(PLACED_TARGET) > $@.part 2>&1; status=$$?; \
	    cat $@.part; [ $$status -eq 0 ] && grep -q '^PASS' $@.part
	@mv $@.part $@

count-instances: $(INSTANCE_LOG)

# Placed standard cells of each level, unit by unit
# Unnamed logic and the layout's buffers count for the unit of most of their
# loads. Not part of the project checks: a table for the run records.
UNIT_LOG = $(CHECKS_DIR)/units.log
.PHONY: count-units
count-units:
	@echo "placed standard cells by unit, logged in $(UNIT_LOG)"
	@mkdir -p $(dir $(UNIT_LOG))
	@$(PYTHON) scripts/count_units.py \
	    $(foreach level,$(CHECK_LEVELS),--level $(level)=$(FINAL_DEF_$(level)) \
	      --synth $(level)=build/$(level)/synth/$(level).v) \
	    $(foreach lef,$(CELL_LEFS) $(sort $(MACRO_LEFS_$(PARTITION_DESIGN)) $(MACRO_LEFS_$(TOP_DESIGN))),--lef $(lef)) \
	    --macros "$(MACROS_$(PARTITION_DESIGN)) $(MACROS_$(TOP_DESIGN))" > $(UNIT_LOG).part 2>&1; status=$$?; \
	    cat $(UNIT_LOG).part; [ $$status -eq 0 ] && grep -q '^PASS' $(UNIT_LOG).part
	@mv $(UNIT_LOG).part $(UNIT_LOG)

# Windows that several DRC draws of one level took, alone and together
# DRC_DRAWS names the sign-off output folders of the draws, the whole run's
# and those of signoff run --only drc --seed N.
DRC_LEVEL ?= $(PARTITION_DESIGN)
DRC_DRAWS ?= $(SIGNOFF_OUT)/$(DRC_LEVEL)
.PHONY: drc-windows
drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_LEVEL) $(DRC_DRAWS)
