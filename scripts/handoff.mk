# Hand-off views, checks and reports

HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := $(PARTITION_DESIGN) $(TOP_DESIGN)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_REPORT_CORNERS := slow fast
HANDOFF_THREADS ?= 4
# Paths of each path group written in full into the derated reports
HANDOFF_PATHS ?= 40
# A model may differ from the timing run by 1% or 0.5 ps, whichever is more,
# as a rebuilt Liberty view may at sign-off.
HANDOFF_TOLERANCE_PS := 0.5
HANDOFF_TOLERANCE_PERCENT := 1
# The derated reports may differ from sign-off's worst slacks by 1 ps.
HANDOFF_SIGNOFF_TOLERANCE_PS := 1

.PHONY: handoff $(HANDOFF_LEVELS:%=handoff-%) HANDOFF_ALWAYS

# Run the steps one at a time, since each takes HANDOFF_THREADS threads
.NOTPARALLEL: handoff $(HANDOFF_LEVELS:%=handoff-%)

HANDOFF_ALWAYS:

# Where each level's views come from
# The layout tool runs take the settings of the level's last work folder.
HANDOFF_FOLDER_$(PARTITION_DESIGN) := flow
HANDOFF_FOLDER_$(TOP_DESIGN) := eco
HANDOFF_BLOCKS_$(TOP_DESIGN) := $(PARTITION_DESIGN)
HANDOFF_BLOCK_COUNT_$(PARTITION_DESIGN) := 4
HANDOFF_CLOCKS_$(PARTITION_DESIGN) := clk_core
HANDOFF_CLOCKS_$(TOP_DESIGN) := clk_core clk_pix clk_reg
HANDOFF_OBSTRUCTIONS_$(PARTITION_DESIGN) := M1 M2 M3 M4 M5 M6
HANDOFF_OBSTRUCTIONS_$(TOP_DESIGN) := M1 M2 M3 M4 M5 M6 M7 M8 M9
# Sign-off's names of the corners
HANDOFF_SIGNOFF_CORNER_slow := SS
HANDOFF_SIGNOFF_CORNER_typical := TT
HANDOFF_SIGNOFF_CORNER_fast := FF
handoff_root = $(CURDIR)/$(HANDOFF_DIR)
handoff_work = $(handoff_root)/work/$(1)
handoff_views = $(handoff_root)/$(1)

# Libraries and abstracts of a level, with its blocks by their hand-off views
# $(1) level, $(2) corner
handoff_macro_lefs = $(foreach macro,$(MACROS_$(1)),$(ASAP7_DIR)/lef/$(macro).lef)
handoff_lefs = $(CELL_LEFS) $(call handoff_macro_lefs,$(1)) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(call handoff_views,$(block))/$(block).lef)
handoff_block_libs = $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(call handoff_views,$(block))/$(block)_$(2).lib)
handoff_environment = HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEWS=$(call handoff_views,$(1)) \
  HANDOFF_LIBERTY=$(handoff_root)/liberty \
  MACRO_CELLS="$(MACROS_$(1))" BLOCK_LIBERTY="$(call handoff_block_libs,$(1),$(2))" \
  BLOCK_DESIGNS="$(HANDOFF_BLOCKS_$(1))" HANDOFF_LEFS="$(call handoff_lefs,$(1))"

# Flip-flop libraries with the clock gates mended as sign-off mends them
# The kit gives the falling CLK to GCLK arc of each clock gate a condition on
# ENA and SE, with which the timer leaves out the gate's default arc. That
# moves the clock arrival behind every gate, and with it the mean arrival of
# the port budgets and the register taken as their reference. Sign-off times
# with the condition removed, and so do the hand-off's own timing runs.
HANDOFF_SEQ_LIBS = $(foreach threshold,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/liberty/asap7sc7p5t_SEQ_$(threshold)_$(HANDOFF_SIGNOFF_CORNER_$(corner))_nldm_220123.lib))
handoff_seq_libs = $(filter %_$(HANDOFF_SIGNOFF_CORNER_$(1))_nldm_220123.lib,$(HANDOFF_SEQ_LIBS))

$(HANDOFF_SEQ_LIBS): $(HANDOFF_DIR)/liberty/%: $(ASAP7_DIR)/lib/NLDM/%
	@mkdir -p $(@D)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.part
	@mended=$$(( $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) - $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.part) )); \
	    echo "$(notdir $@): $$mended clock gate arcs mended"; \
	    [ $$mended -gt 0 ] || { echo "FAIL: no clock gate arc to mend in $<"; exit 1; }
	@mv $@.part $@

# Flat reading of the top, through flat_design.tcl
# It reads each level's OUT/layout/final.v and OUT/parasitics/CORNER.spef,
# which links in build/handoff/flat give from the hand-off views.
handoff_flat_environment = PARTITION_OUT=$(handoff_root)/flat/$(PARTITION_DESIGN) \
  TOP_OUT=$(handoff_root)/flat/$(TOP_DESIGN) TOP_DESIGN=$(TOP_DESIGN) PARTITION_DESIGN=$(PARTITION_DESIGN) \
  MACRO_CELLS="$(MACROS_$(PARTITION_DESIGN)) $(MACROS_$(TOP_DESIGN))"
define handoff_flat_links
	@for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_DIR)/flat/$$level/layout $(HANDOFF_DIR)/flat/$$level/parasitics; \
	    ln -sfn ../../../$$level/$$level.v $(HANDOFF_DIR)/flat/$$level/layout/final.v; \
	    for corner in slow:SS typical:TT fast:FF; do \
	        ln -sfn ../../../$$level/$${level}_$${corner%%:*}.spef $(HANDOFF_DIR)/flat/$$level/parasitics/$${corner##*:}.spef; \
	    done; \
	done
endef

# Run a script of the layout tool in a level's layout settings
# Its flow logs go to the level's hand-off work folder.
# $(1) level, $(2) script, $(3) log name
handoff_layout = $(call layout_run,$(1),$(HANDOFF_FOLDER_$(1))) $(call script_run,$(2)) \
  RUN_LOG_NAME_STEM=$(3) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(call handoff_views,$(1)) \
  LOG_DIR=$(call handoff_work,$(1)) OBJECTS_DIR=$(call handoff_work,$(1)) REPORTS_DIR=$(call handoff_work,$(1))
handoff_sta = $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_openroad = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Run one step into a log, show its figures and its time
# A step passes only if it exits without error and says PASS.
# $(1) what is done, $(2) command, $(3) log
HANDOFF_LINES = ^(PASS|FAIL|Error|\[ERROR|derated|clock trunk|liberty|constraints|supply|timing|left out|signoff|  [a-z_]+ +[-0-9]|  mode |  [a-z_]+ +[a-z_]+ +(setup|hold) )
define handoff_step
	@echo "$(1), logged in $(3)"
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@start=$$(date +%s); $(2) > $(3).part 2>&1; status=$$?; \
	    grep -E '$(HANDOFF_LINES)' $(3).part || tail -n 20 $(3).part; \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(3).part; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $(3).part
	@mv $(3).part $(3)
endef

# Note the final layout of a level
# The note changes only with the layout, so that the views are written again
# after a new layout and not otherwise. The layout itself is no prerequisite,
# because make would then remake it through the layout flow.
$(HANDOFF_DIR)/%/layout.txt: HANDOFF_ALWAYS
	@mkdir -p $(@D)
	@for file in $(call final_source,$*).odb build/$*/final/$*.gds; do \
	    [ -s $$file ] || { echo "$$file is missing: run make final-$*"; exit 1; }; done
	@ls -l --time-style=+%s $(call final_source,$*).odb build/$*/final/$*.gds > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Views of one level
# $(1) level
define handoff_level
HANDOFF_LAYOUT_VIEWS_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v _supply.v .lef)
HANDOFF_VIEWS_$(1) := $(HANDOFF_DIR)/$(1)/$(1).gds $$(HANDOFF_LAYOUT_VIEWS_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

# Copy the merged GDS
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/layout.txt
	cp build/$(1)/final/$(1).gds $$@

# Write the netlists and the abstract from the final layout
$$(HANDOFF_LAYOUT_VIEWS_$(1)) &: $(HANDOFF_DIR)/$(1)/layout.txt flow/scripts/write_handoff.tcl
	$$(call handoff_step,layout views of $(1),$$(call handoff_layout,$(1),flow/scripts/write_handoff.tcl,write_handoff) \
	    HANDOFF_SOURCE=$(CURDIR)/$(call final_source,$(1)).odb,$(HANDOFF_DIR)/logs/$(1)_views.log)

# Trunk wire of every clock, from the final layout
$(HANDOFF_DIR)/reports/trunk_$(1).rpt: $(HANDOFF_DIR)/$(1)/layout.txt flow/scripts/report_trunk_layers.tcl \
                                       scripts/check_trunk.tcl scripts/handoff_design.tcl
	$$(call handoff_step,clock trunk report of $(1),$$(call handoff_layout,$(1),flow/scripts/report_trunk_layers.tcl,trunk) \
	    HANDOFF_SOURCE=$(CURDIR)/$(call final_source,$(1)).odb TRUNK_REPORT=$(CURDIR)/$$@ \
	    TRUNK_CLOCKS="$(HANDOFF_CLOCKS_$(1))" TRUNK_LAYERS="$(TRUNK_LAYERS_$(1))" \
	    TRUNK_LIBRARIES="$(TRUNK_LIBS) $(foreach macro,$(MACROS_$(1)),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)",$(HANDOFF_DIR)/logs/$(1)_trunk.log)

# Check the GDS, the supply netlist, and the other views at each corner
$(HANDOFF_DIR)/checks/$(1)_gds.log: $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef scripts/check_handoff_gds.py \
                                    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef)
	$$(call handoff_step,GDS check of $(1),$(PYTHON_EXE) scripts/check_handoff_gds.py $$< $(1) $(HANDOFF_DIR)/$(1)/$(1).lef \
	    $(foreach block,$(HANDOFF_BLOCKS_$(1)),--block $(block) $(HANDOFF_DIR)/$(block)/$(block).lef $(HANDOFF_BLOCK_COUNT_$(block))),$$@)

$(HANDOFF_DIR)/checks/$(1)_supply.log: $(HANDOFF_DIR)/$(1)/$(1)_supply.v $(HANDOFF_DIR)/$(1)/$(1).lef \
                                       scripts/check_handoff_supply.tcl scripts/handoff_design.tcl \
                                       $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef)
	$$(call handoff_step,supply netlist check of $(1),$(call handoff_environment,$(1),typical) \
	    $$(handoff_openroad) scripts/check_handoff_supply.tcl,$$@)

HANDOFF_LOGS_$(1) += $(HANDOFF_DIR)/checks/$(1)_gds.log $(HANDOFF_DIR)/checks/$(1)_supply.log \
  $(HANDOFF_DIR)/reports/trunk_$(1).rpt
endef

# Constraints, model and checks of one level at one corner
# The top's run reads its partitions by their hand-off model of the corner.
# $(1) level, $(2) corner
define handoff_corner
HANDOFF_INPUTS_$(1)_$(2) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v _$(2).spef) \
  $(call handoff_block_libs,$(1),$(2)) $(call handoff_seq_libs,$(2)) scripts/handoff_design.tcl

# Take the parasitics of the corner from sign-off's extraction
# Sign-off extracts the final layout, whose net and instance names the
# hand-off netlist keeps, so the file is copied as it is. A file older than
# the final layout is of an earlier sign-off run. The hand-off's timing runs
# read names with a / divider, which sign-off keeps unless a name holds one.
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(SIGNOFF_OUT_$(1))/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(2)).spef
	@echo "$(2) parasitics of $(1) from $$<"
	@[ $$< -nt $(call final_source,$(1)).odb ] \
	    || { echo "FAIL: $$< is older than the final layout of $(1): run make signoff-$(1)"; exit 1; }
	@head -n 20 $$< | grep -qx '\*DESIGN "$(1)"' || { echo "FAIL: $$< is not an extraction of $(1)"; exit 1; }
	@head -n 20 $$< | grep -qx '\*DIVIDER /' || { echo "FAIL: $$< has another divider than /"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@

# Write the timing model, the top's flat with its partitions inside
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/work/$(1)/$(1)_model_$(2).sdc &: \
    $(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc $(HANDOFF_DIR)/$(1)/$(1).lef $$(HANDOFF_INPUTS_$(1)_$(2)) \
    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(addprefix $(HANDOFF_DIR)/$(block)/$(block),.v _$(2).spef)) \
    flow/scripts/write_handoff_model.tcl scripts/flat_design.tcl
	$(if $(HANDOFF_BLOCKS_$(1)),$$(handoff_flat_links))
	$$(call handoff_step,$(2) model of $(1),$$(call handoff_layout,$(1),flow/scripts/write_handoff_model.tcl,model_$(2)) \
	    HANDOFF_CORNER=$(2) HANDOFF_MODE=func MACRO_CELLS="$(MACROS_$(1))" HANDOFF_LIBERTY=$(handoff_root)/liberty \
	    $(if $(HANDOFF_BLOCKS_$(1)),$(handoff_flat_environment)),$(HANDOFF_DIR)/logs/$(1)_model_$(2).log)

# Check the abstract, model, netlist, parasitics and constraints in a fresh session
$(HANDOFF_DIR)/checks/$(1)_views_$(2).log: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1).lef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(2).sdc) \
    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef) \
    $$(HANDOFF_INPUTS_$(1)_$(2)) scripts/check_handoff_views.tcl
	$$(call handoff_step,check of the views of $(1) at $(2),$(call handoff_environment,$(1),$(2)) \
	    HANDOFF_MODES="$(HANDOFF_MODES)" OBSTRUCTION_LAYERS="$(HANDOFF_OBSTRUCTIONS_$(1))" \
	    $$(handoff_openroad) scripts/check_handoff_views.tcl,$$@)

# Check the model's arcs against a timing run of the netlist and parasitics
$(HANDOFF_DIR)/checks/$(1)_liberty_$(2).log: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $$(HANDOFF_INPUTS_$(1)_$(2)) \
    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(addprefix $(HANDOFF_DIR)/$(block)/$(block),.v _$(2).spef)) \
    scripts/check_handoff_liberty.tcl scripts/flat_design.tcl
	$(if $(HANDOFF_BLOCKS_$(1)),$$(handoff_flat_links))
	$$(call handoff_step,check of the $(2) model of $(1),$$(call handoff_layout,$(1),scripts/check_handoff_liberty.tcl,liberty_$(2)) \
	    $(call handoff_environment,$(1),$(2)) MODEL_SDC=$(call handoff_work,$(1))/$(1)_model_$(2).sdc \
	    TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) TOLERANCE_PERCENT=$(HANDOFF_TOLERANCE_PERCENT) \
	    $(if $(HANDOFF_BLOCKS_$(1)),$(handoff_flat_environment)),$$@)

HANDOFF_LOGS_$(1) += $(HANDOFF_DIR)/checks/$(1)_views_$(2).log $(HANDOFF_DIR)/checks/$(1)_liberty_$(2).log
endef

# Constraints of one level and mode at one corner
# $(1) level, $(2) corner, $(3) mode
define handoff_mode
# Write each mode's constraints, with the port delays resolved
# The timing tool resolves them as sign-off does, on a netlist linked to the
# abstracts, and keeps each port's slack for the check of the written file.
$(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(2).sdc $(HANDOFF_DIR)/work/$(1)/$(1)_$(3)_$(2)_ports.tsv &: \
    $$(HANDOFF_INPUTS_$(1)_$(2)) scripts/write_handoff_sdc.tcl $(CHECK_CONSTRAINTS)/design_rules.sdc \
    $(wildcard $(CHECK_CONSTRAINTS)/$(1)_*.sdc) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef)
	$$(call handoff_step,$(3) constraints of $(1) at $(2),$(call handoff_environment,$(1),$(2)) HANDOFF_MODE=$(3) \
	    HANDOFF_WORK=$(call handoff_work,$(1)) CHECK_SDC=$(CHECK_CONSTRAINTS)/$(1)_$(3).sdc HANDOFF_READ_LEFS=1 \
	    $$(handoff_openroad) scripts/write_handoff_sdc.tcl,$(HANDOFF_DIR)/logs/$(1)_$(3)_$(2)_sdc.log)

$(HANDOFF_DIR)/checks/$(1)_$(3)_$(2)_sdc.log: $(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(2).sdc \
    $$(HANDOFF_INPUTS_$(1)_$(2)) scripts/check_handoff_sdc.tcl
	$$(call handoff_step,check of the $(3) constraints of $(1) at $(2),$(call handoff_environment,$(1),$(2)) \
	    HANDOFF_MODE=$(3) PORT_SLACKS=$(HANDOFF_DIR)/work/$(1)/$(1)_$(3)_$(2)_ports.tsv \
	    TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) $$(handoff_sta) scripts/check_handoff_sdc.tcl,$$@)

HANDOFF_LOGS_$(1) += $(HANDOFF_DIR)/checks/$(1)_$(3)_$(2)_sdc.log
endef

# Derated reports of one level and mode at one corner, and of the whole block
# The reports come from the open timer that sign-off runs. The layout tool's
# own timer, on the same netlist, parasitics, constraints and libraries, gave
# the partition's worst setup slack up to 3 ps below sign-off's.
# $(1) level, $(2) mode, $(3) corner
define handoff_derated
$(HANDOFF_DIR)/logs/derated_$(1)_$(2)_$(3).log: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc $$(HANDOFF_INPUTS_$(1)_$(3)) \
    flow/scripts/report_derated.tcl
	$$(call handoff_step,derated timing of $(1) $(2) at $(3),$(call handoff_environment,$(1),$(3)) HANDOFF_MODE=$(2) \
	    REPORT_DIR=$(handoff_root)/reports/derated PATH_COUNT=$(HANDOFF_PATHS) \
	    $$(handoff_sta) flow/scripts/report_derated.tcl,$$@)

HANDOFF_LOGS_$(1) += $(HANDOFF_DIR)/logs/derated_$(1)_$(2)_$(3).log
endef

# Compare the derated worst slacks of a level with its sign-off run
# The top's own reports read its partitions by their models, as its sign-off
# run does, while the flat reports have no sign-off run to compare with.
# $(1) level
handoff_signoff_timing = $(SIGNOFF_OUT_$(1))/timing/$(2)/$(HANDOFF_SIGNOFF_CORNER_$(3))/sta.tsv
define handoff_signoff
$(HANDOFF_DIR)/checks/$(1)_signoff.log: scripts/check_handoff_signoff.py \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS), \
      $(HANDOFF_DIR)/logs/derated_$(1)_$(mode)_$(corner).log $(call handoff_signoff_timing,$(1),$(mode),$(corner))))
	$$(call handoff_step,comparison of $(1) with sign-off,$(PYTHON_EXE) scripts/check_handoff_signoff.py \
	    --level $(1) --tolerance-ps $(HANDOFF_SIGNOFF_TOLERANCE_PS) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),--compare $(mode) $(corner) \
	      $(HANDOFF_DIR)/reports/derated/$(1)_$(mode)_$(corner)_worst.tsv $(call handoff_signoff_timing,$(1),$(mode),$(corner)))),$$@)

HANDOFF_LOGS_$(1) += $(HANDOFF_DIR)/checks/$(1)_signoff.log
endef

# A comparison names the sign-off run whose timing is missing
$(SIGNOFF_OUT)/%/sta.tsv:
	@echo "$@ is missing: run make signoff-$(firstword $(subst /, ,$*))"
	@exit 1

# The flat reports stay in the layout tool. The open timer took four minutes
# for each, and gave nets inside the partitions twice their capacitance when
# it read their parasitics by path with four threads.
define handoff_flat_derated
$(HANDOFF_DIR)/logs/derated_flat_$(1)_$(2).log: $(HANDOFF_DIR)/$(TOP_DESIGN)/$(TOP_DESIGN)_$(1)_$(2).sdc \
    $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.v _$(2).spef)) \
    flow/scripts/report_derated.tcl scripts/flat_design.tcl scripts/handoff_design.tcl
	$$(handoff_flat_links)
	$$(call handoff_step,flat derated timing $(1) at $(2),$$(call handoff_layout,$(TOP_DESIGN),flow/scripts/report_derated.tcl,derated_flat_$(1)_$(2)) \
	    HANDOFF_DESIGN=$(TOP_DESIGN) HANDOFF_VIEWS=$(call handoff_views,$(TOP_DESIGN)) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) \
	    REPORT_DIR=$(handoff_root)/reports/derated PATH_COUNT=$(HANDOFF_PATHS) $(handoff_flat_environment),$$@)

HANDOFF_FLAT_LOGS += $(HANDOFF_DIR)/logs/derated_flat_$(1)_$(2).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(corner),$(mode))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS), \
  $(eval $(call handoff_derated,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_signoff,$(level))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(eval $(call handoff_flat_derated,$(mode),$(corner)))))

# Every view, check and report
# A level's own target leaves out the flat reports, so that the partition
# can be handed off before the top is laid out.
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): $(HANDOFF_VIEWS_$(level)) $(HANDOFF_LOGS_$(level))))

handoff: $(HANDOFF_LEVELS:%=handoff-%) $(HANDOFF_FLAT_LOGS)
	@echo "hand-off views of $(HANDOFF_LEVELS) in $(HANDOFF_DIR), every check passed"
