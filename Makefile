# Vision processor array

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# --record or --release for a whole run
SIGNOFF_ARGS ?=
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_CHECKS_vision_array ?= $(BENCH_CHECKS)
BENCH_CHECKS_pe_cluster ?= $(BENCH_CHECKS)
OPENROAD ?= $(shell command -v openroad)
LEVELS := pe_cluster vision_array

.PHONY: all cases check-cases bench early check-floorplan pictures ci clean signoff layout-picture \
        $(foreach level,$(LEVELS),place-$(level) bench-$(level) early-$(level) check-floorplan-$(level) \
          route-$(level) final-$(level) signoff-$(level)) \
        views-pe_cluster

all: place-pe_cluster place-vision_array

# Layout flow
# Each level runs the flow in a work folder of its own, from its synthesized
# netlist. The flow's do- targets run a stage without remaking the ones before
# it, so make here decides, by the files below, where a run starts again.
# $(1) level, $(2) work folder under build/LEVEL, flow unless given
layout_home = $(CURDIR)/build/$(1)/$(or $(2),flow)
layout_results = build/$(1)/$(or $(2),flow)/results/asap7/$(1)/base
layout_logs = build/$(1)/$(or $(2),flow)/logs/asap7/$(1)/base
layout_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call layout_home,$(1),$(2)) $(LAYOUT_ARGS_$(1)_$(or $(2),flow))

# Scripts of each stage
CLOCK_SCRIPTS = $(addprefix flow/scripts/,clock_buffers.tcl macro_clocks.tcl clock_balance.tcl clock_tree_finish.tcl \
  scan_chains.tcl scan_order.tcl hold_repair.tcl)
CLOCK_SCRIPTS_pe_cluster = flow/scripts/pe_cluster_clock_trunk.tcl
CLOCK_SCRIPTS_vision_array = flow/scripts/vision_array_clock_spine.tcl
FINISH_SCRIPTS_vision_array = flow/scripts/vision_array_final_rc.tcl
ECO_SCRIPTS_vision_array = flow/scripts/vision_array_eco.tcl
LAYOUT_SCRIPTS_vision_array = flow/scripts/revision_ties.tcl
layout_inputs = flow/common.mk flow/$(1)/config.mk tools/layout.mk tools/layout_rc.tcl flow/scripts/functional.sdc \
  flow/scripts/scan_swap.tcl $(LAYOUT_SCRIPTS_$(1)) \
  $(filter-out $(CLOCK_SCRIPTS_$(1)) $(FINISH_SCRIPTS_$(1)) $(ECO_SCRIPTS_$(1)),$(wildcard flow/scripts/$(1)_*.tcl)) \
  constraints/design_rules.sdc $(wildcard constraints/$(1)_*.sdc)

# Views of the partition for the top
# CI places the top in build/vision_array/flow against the placed partition's
# views. The top that goes to GDS is laid out again in final_flow, against
# the routed partition's views and GDS in build/pe_cluster/final.
LAYOUT_ARGS_vision_array_flow = PARTITION_RESULTS=$(CURDIR)/build/pe_cluster/views
LAYOUT_ARGS_vision_array_final_flow = PARTITION_RESULTS=$(CURDIR)/build/pe_cluster/final
LAYOUT_ARGS_vision_array_eco = $(LAYOUT_ARGS_vision_array_final_flow)
PARTITION_VIEWS = $(addprefix build/pe_cluster/views/pe_cluster,.lef _slow.lib _fast.lib)
VIEW_CORNERS = slow fast typical
PARTITION_FINAL_VIEWS = $(addprefix build/pe_cluster/final/pe_cluster,.lef $(VIEW_CORNERS:%=_%.lib))
TOP_FOLDER = final_flow

# Scripts run on a stage's results
script_run = run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))
picture_run = $(call script_run,flow/scripts/layout_image.tcl) OPENROAD_EXE=$(OPENROAD) \
  QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(CURDIR)/build/$(1)/pictures

# Run one flow stage of a level, keeping its output in a log
# $(1) level, $(2) stage name, $(3) log name, $(4) flow targets and variables,
# $(5) work folder, flow unless given
stage_log = build/$(1)/logs/$(if $(5),$(5)/)$(3).log
define flow_stage
	@echo "$(2) of $(1), logged in $(call stage_log,$(1),,$(3),,$(5))"
	@mkdir -p $(dir $(call stage_log,$(1),,$(3),,$(5)))
	@$(call layout_run,$(1),$(5)) $(4) > $(call stage_log,$(1),,$(3),,$(5)) 2>&1 \
	    || { tail -n 20 $(call stage_log,$(1),,$(3),,$(5)); exit 1; }
endef

# Floorplan and placement of one level in one work folder
# $(1) level, $(2) work folder, flow unless given
define placement_stages
# Floorplan, from the synthesized netlist to the power grid
# The flow's own synthesis steps only copy in the netlist that SYNTH_NETLIST_FILES names.
$(call layout_results,$(1),$(2))/2_floorplan.odb: build/$(1)/synth/$(1).v $(call layout_inputs,$(1)) \
                                                   $(LAYOUT_DEPENDS_$(1)_$(or $(2),flow))
	$$(call flow_stage,$(1),floorplan,floorplan,do-yosys-canonicalize do-yosys do-1_synth do-floorplan,$(2))

# Global placement, with the scan chains stitched after its first pass and
# the spare cells added after its second
$(call layout_results,$(1),$(2))/3_3_place_gp.odb: $(call layout_results,$(1),$(2))/2_floorplan.odb flow/scripts/scan_stitch.tcl \
                                                   flow/scripts/scan_chains.tcl flow/scripts/spare_cells.tcl
	$$(call flow_stage,$(1),global placement,global_placement,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(2))

$(call layout_logs,$(1),$(2))/3_1_place_gp_skip_io.log: $(call layout_results,$(1),$(2))/3_3_place_gp.odb ;

# Repair and detailed placement
$(call layout_results,$(1),$(2))/3_place.odb: $(call layout_results,$(1),$(2))/3_3_place_gp.odb
	$$(call flow_stage,$(1),detailed placement,detailed_placement,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(2))
endef

define level_layout
$(call placement_stages,$(1))

# Placed layout as DEF
build/$(1)/place/$(1).def: $(call layout_results,$(1))/3_place.odb flow/scripts/write_layout.tcl
	$$(call flow_stage,$(1),DEF export,write_layout,$$(call script_run,flow/scripts/write_layout.tcl))
	@mkdir -p build/$(1)/place
	cp $(call layout_results,$(1))/3_place.def $$@

# Constraints, timing, legality and supply of the placed design
build/$(1)/place/checks.log: $(call layout_results,$(1))/3_place.odb scripts/check_placed.tcl $(call layout_inputs,$(1))
	@echo "placed design checks of $(1), logged in $$@"
	@mkdir -p build/$(1)/place
	@$(call layout_run,$(1)) $$(call script_run,scripts/check_placed.tcl) \
	    > $$@.part 2>&1 || { grep -E '^(FAIL|Error|\[ERROR)|checks, ' $$@.part || tail -n 20 $$@.part; exit 1; }
	@tail -n 1 $$@.part
	@mv $$@.part $$@

place-$(1): build/$(1)/place/$(1).def build/$(1)/place/checks.log

# Floorplan and scan targets of the placed design
build/$(1)/place/floorplan_check.log: build/$(1)/place/$(1).def flow/scripts/check_floorplan.tcl \
                                      signoff/$(1).limits.toml $(call layout_inputs,$(1))
	@echo "floorplan check of $(1), logged in $$@"
	@$(call layout_run,$(1)) $$(call script_run,flow/scripts/check_floorplan.tcl) \
	    OPENROAD_EXE=$(OPENROAD) CHECK_DEF=$(CURDIR)/$$< > $$@.part 2>&1 \
	    || { grep -E '^(FAIL|Error)' $$@.part || tail -n 20 $$@.part; exit 1; }
	@tail -n 1 $$@.part
	@mv $$@.part $$@

check-floorplan-$(1): build/$(1)/place/floorplan_check.log

# Pictures of the placed layout
build/$(1)/pictures/3_place_cells.png: build/$(1)/place/$(1).def flow/scripts/layout_image.tcl
	$$(call flow_stage,$(1),pictures,layout_image,$$(call picture_run,$(1)))
endef

LAYOUT_DEPENDS_vision_array_flow = $(PARTITION_VIEWS)
$(foreach level,$(LEVELS),$(eval $(call level_layout,$(level))))

# Timing and abstract views of the placed partition, one corner a run
$(PARTITION_VIEWS) &: $(call layout_results,pe_cluster)/3_place.odb flow/scripts/write_views.tcl
	$(call flow_stage,pe_cluster,slow views,views_slow,$(call script_run,flow/scripts/write_views.tcl) CORNERS=slow)
	$(call flow_stage,pe_cluster,fast views,views_fast,$(call script_run,flow/scripts/write_views.tcl) CORNERS=fast)
	@mkdir -p build/pe_cluster/views
	cp $(addprefix $(call layout_results,pe_cluster)/pe_cluster,.lef _slow.lib _fast.lib) build/pe_cluster/views

views-pe_cluster: $(PARTITION_VIEWS)

# Clock tree, routing and finishing of one level in one work folder
# $(1) level, $(2) work folder, flow unless given
define routing_stages
# Clock tree, with timing repaired against the built tree
$(call layout_results,$(1),$(2))/4_cts.odb: $(call layout_results,$(1),$(2))/3_place.odb $(CLOCK_SCRIPTS) $(CLOCK_SCRIPTS_$(1))
	$$(call flow_stage,$(1),clock tree,clock_tree,do-cts,$(2))

# Global route
$(call layout_results,$(1),$(2))/5_1_grt.odb: $(call layout_results,$(1),$(2))/4_cts.odb flow/scripts/global_route_finish.tcl \
                                               flow/scripts/hold_repair.tcl tools/global_route_start.tcl
	$$(call flow_stage,$(1),global route,global_route,do-5_1_grt,$(2))

# Detailed route and fill cells
$(call layout_results,$(1),$(2))/5_route.odb: $(call layout_results,$(1),$(2))/5_1_grt.odb tools/routed_hold.tcl \
                                              flow/scripts/routed_hold.tcl flow/scripts/extract_routed.tcl
	$$(call flow_stage,$(1),detailed route,detailed_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(2))

route-$(1): $(call layout_results,$(1),$(2))/5_route.odb

# Finish and GDS
$(call layout_results,$(1),$(2))/6_final.gds: $(call layout_results,$(1),$(2))/5_route.odb $(FINISH_SCRIPTS_$(1)) $(FINISH_DEPENDS_$(1))
	$$(call flow_stage,$(1),finish,finish,do-finish do-gds,$(2))

$(call layout_results,$(1),$(2))/6_final.v: $(call layout_results,$(1),$(2))/6_final.gds ;

# Final layout under the names that sign-off reads, after the level's ECO where it has one
build/$(1)/final/$(1).def build/$(1)/final/$(1).gds &: $(call final_source,$(1),$(2)).gds
	@mkdir -p build/$(1)/final
	cp $(call final_source,$(1),$(2)).def build/$(1)/final/$(1).def
	cp $(call final_source,$(1),$(2)).gds build/$(1)/final/$(1).gds

# Timing, clock and limit reports of the routed layout
build/$(1)/reports/6_routed_report.log: $(call layout_results,$(1),$(2))/6_final.gds flow/scripts/report_routed.tcl
	$$(call flow_report,$(1),routed timing report,$$(call script_run,flow/scripts/report_routed.tcl),$(2))

# Pictures of the routed layout
build/$(1)/pictures/6_final_cells.png: $(call layout_results,$(1),$(2))/6_final.gds flow/scripts/layout_image.tcl
	$$(call flow_stage,$(1),pictures,final_layout_image,$$(call picture_run,$(1)) LAYOUT_STAGE=6_final,$(2))

final-$(1): build/$(1)/final/$(1).def build/$(1)/final/$(1).gds build/$(1)/reports/6_routed_report.log \
            build/$(1)/pictures/6_final_cells.png $(FINAL_DEPENDS_$(1))
endef

# Run a script on a routed layout into a report, kept only once the script passes
# $(1) level, $(2) what is reported, $(3) flow targets and variables, $(4) work folder
define flow_report
	@echo "$(2) of $(1), in $@"
	@mkdir -p $(@D)
	@$(call layout_run,$(1),$(4)) $(3) > $@.part 2>&1 \
	    || { grep -E '^(FAIL|Error|\[ERROR)' $@.part || tail -n 20 $@.part; exit 1; }
	@mv $@.part $@
endef

# Routed result that a level hands on: the ECO's where the level has one
final_source = $(if $(ECO_RESULTS_$(1)),$(ECO_RESULTS_$(1))/6_final,$(call layout_results,$(1),$(2))/6_final)

# ECO of the routed top
# It moves each sink of a clock net over the fanout limit to a balanced leaf
# beside it, routes the touched nets and those that routing left with
# violations again, and streams the GDS, in a work folder of its own so that
# the routed database stays as it was.
ECO_RESULTS_vision_array = $(call layout_results,vision_array,eco)
$(ECO_RESULTS_vision_array)/6_final.gds: $(call layout_results,vision_array,$(TOP_FOLDER))/6_final.gds \
                                          flow/scripts/vision_array_eco.tcl
	$(call flow_stage,vision_array,ECO,eco,$(call script_run,flow/scripts/vision_array_eco.tcl) \
	    ECO_SOURCE=$(CURDIR)/$(call layout_results,vision_array,$(TOP_FOLDER))/6_final.odb \
	    ECO_ROUTE_DRC=$(CURDIR)/build/vision_array/$(TOP_FOLDER)/reports/asap7/vision_array/base/5_route_drc.rpt,eco)
	$(call flow_stage,vision_array,ECO finish,eco_finish,do-6_report do-gds,eco)

$(ECO_RESULTS_vision_array)/6_final.def $(ECO_RESULTS_vision_array)/6_final.v: $(ECO_RESULTS_vision_array)/6_final.gds ;

# The partition routes in its own work folder, and the top in $(TOP_FOLDER)
# against the routed partition.
LAYOUT_DEPENDS_vision_array_$(TOP_FOLDER) = $(PARTITION_FINAL_VIEWS)
FINISH_DEPENDS_vision_array = build/pe_cluster/final/pe_cluster.gds
FINAL_DEPENDS_pe_cluster = $(PARTITION_FINAL_VIEWS) build/pe_cluster/reports/6_clock_layers.log
$(eval $(call routing_stages,pe_cluster))
$(eval $(call placement_stages,vision_array,$(TOP_FOLDER)))
$(eval $(call routing_stages,vision_array,$(TOP_FOLDER)))

# Timing and abstract views of the routed partition, one corner a run
$(PARTITION_FINAL_VIEWS) &: $(call layout_results,pe_cluster)/6_final.gds flow/scripts/write_views.tcl \
                           flow/scripts/routed_hold.tcl flow/scripts/extract_routed.tcl
	$(call flow_stage,pe_cluster,slow views,final_views_slow,$(call script_run,flow/scripts/write_views.tcl) \
	    CORNERS=slow ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=views_slow)
	$(call flow_stage,pe_cluster,fast views,final_views_fast,$(call script_run,flow/scripts/write_views.tcl) \
	    CORNERS=fast ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=views_fast)
	$(call flow_stage,pe_cluster,typical views,final_views_typical,$(call script_run,flow/scripts/write_views.tcl) \
	    CORNERS=typical ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=views_typical)
	@mkdir -p build/pe_cluster/final
	cp $(addprefix $(call layout_results,pe_cluster)/pe_cluster,.lef $(VIEW_CORNERS:%=_%.lib)) build/pe_cluster/final

# Clock trunk layers of the routed partition
build/pe_cluster/reports/6_clock_layers.log: $(call layout_results,pe_cluster)/6_final.gds flow/scripts/report_clock_layers.tcl
	$(call flow_report,pe_cluster,clock trunk layers,$(call script_run,flow/scripts/report_clock_layers.tcl))

# Picture of the merged top GDS for the README
PYTHON_EXE ?= $(PYTHON)
doc/vision_array_layout.png: build/vision_array/final/vision_array.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ 900

layout-picture: doc/vision_array_layout.png

pictures: $(foreach level,$(LEVELS),build/$(level)/pictures/3_place_cells.png)

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# Synthesis and equivalence rules
include tools/tools.mk

# Scan shift and reset X checks, on the routed netlists of the work folders above
# The clock tree step stitches the chains again by leaf, and its log holds their lengths.
SCAN_NETLIST_pe_cluster = $(call layout_results,pe_cluster)/6_final.v
SCAN_STITCH_LOG_pe_cluster = $(call layout_logs,pe_cluster)/4_1_cts.log
SCAN_NETLIST_vision_array = $(call layout_results,vision_array,$(TOP_FOLDER))/6_final.v
SCAN_STITCH_LOG_vision_array = $(call layout_logs,vision_array,$(TOP_FOLDER))/4_1_cts.log
# The revision testbench runs on the final top, after its ECO, with the routed partition.
ID_SOURCES_final = $(SCAN_NETLIST_pe_cluster) $(call final_source,vision_array,$(TOP_FOLDER)).v
include tools/checks.mk

# Timing, clock, trunk and floorplan checks on the sign-off runs and final layouts
include scripts/checks.mk
include scripts/handoff.mk

# Metal-only ECO variants of the routed levels
include scripts/eco.mk

# Hold and repair buffers of the layouts by cause
include scripts/buffers.mk

# Correlation of the flow's parasitics and slacks with sign-off
include scripts/correlation.mk

# Test vectors
# Regenerate the committed cases and fail if they differ from the committed ones.
# The partition's cases replay the top's workload program, so they come second.
cases:
	$(PYTHON) tests/gen_cases.py
	$(PYTHON) tests/gen_pe_cluster_cases.py

check-cases: cases
	git diff --exit-code --stat -- tests/cases

# Testbench on the RTL, at both levels
bench: $(foreach level,$(LEVELS),bench-$(level))

$(foreach level,$(LEVELS),bench-$(level)): bench-%:
	@echo "bench of $*"
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS_$*) -j $(SIGNOFF_CORES) --out build/signoff/$*.bench

# Constraints and taps before routing, on each level's placed layout
early: $(foreach level,$(LEVELS),early-$(level))

# A static pattern replaces only the first %, so each level names its DEF here.
$(foreach level,$(LEVELS),$(eval early-$(level): build/$(level)/place/$(level).def))
$(foreach level,$(LEVELS),early-$(level)): early-%:
	@echo "early sign-off of $*"
	$(SIGNOFF) run signoff/$*.toml --early build/$*/place/$*.def -j $(SIGNOFF_CORES) --out build/signoff/$*.early

# Whole sign-off runs
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: final-%
	@echo "sign-off of $*"
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# A check that reads a sign-off run names the run when its files are missing
$(SIGNOFF_OUT)/%/layout/final.v $(SIGNOFF_OUT)/%/parasitics/SS.spef $(SIGNOFF_OUT)/%/parasitics/FF.spef \
$(SIGNOFF_OUT)/%/parasitics/TT.spef:
	@echo "$@ is missing: run make signoff-$*"
	@exit 1

# Both levels to GDS, their sign-off, the project checks and the hand-off views
# Each step is a make of its own, so that the two whole runs never overlap and
# the checks read the files that those runs have just written.
SIGNOFF_CHECKS = check-scan check-xprop check-id project-checks ir-sensitivity

signoff:
	$(MAKE) final-vision_array
	$(MAKE) signoff-pe_cluster
	$(MAKE) signoff-vision_array
	$(MAKE) $(SIGNOFF_CHECKS)
	$(MAKE) handoff

# Everything that CI runs
# Each step is a make of its own, logged in build/ci/STEP.log. The steps run
# in four lanes side by side, one step at a time in each lane and at the
# lane's thread count, so that CI holds 15 threads at most. A step also waits
# for the steps of other lanes whose files it reads.
CI_JOBS = 4
CI_THREADS = NUM_CORES=4 SYNTH_THREADS=4 SIGNOFF_CORES=4

# The steps, each after those it waits for
CI_STEPS = check-cases place-pe_cluster synth-vision_array views-pe_cluster place-vision_array early-vision_array \
  bench-vision_array bench-pe_cluster check-id-synth equiv-placed-pe_cluster early-pe_cluster check-floorplan-pe_cluster \
  check-floorplan-vision_array

# Layout lane, the longest chain
ci-views-pe_cluster: ci-place-pe_cluster
ci-place-vision_array: ci-views-pe_cluster ci-synth-vision_array
ci-early-vision_array: ci-place-vision_array

# Top bench lane
# The test vectors are written again before any bench reads them.
ci-bench-vision_array: ci-check-cases

# Partition bench lane, at three threads
CI_THREADS_bench-pe_cluster = SIGNOFF_CORES=3
ci-bench-pe_cluster: ci-check-cases

# Synthesis of the top, then the revision testbench on both synthesized
# levels, the partition's checks and both floorplan checks
ci-check-id-synth: ci-synth-vision_array ci-place-pe_cluster
ci-equiv-placed-pe_cluster: ci-check-id-synth
ci-early-pe_cluster: ci-equiv-placed-pe_cluster
ci-check-floorplan-pe_cluster: ci-early-pe_cluster
ci-check-floorplan-vision_array: ci-check-floorplan-pe_cluster ci-place-vision_array

.PHONY: $(CI_STEPS:%=ci-%)

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_STEPS:%=ci-%)

# Run one step, and print the end of its log when it fails
# The lines of that end carry the step's name, since other steps may print
# between them.
$(CI_STEPS:%=ci-%): ci-%:
	@mkdir -p build/ci
	@echo "$$(date +%T) $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j 1 $* $(CI_THREADS) $(CI_THREADS_$*) > build/ci/$*.log 2>&1; then \
	    echo "$$(date +%T) $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	    echo "$$(date +%T) $* FAILED after $$(( $$(date +%s) - start )) s, end of build/ci/$*.log:"; \
	    tail -n 30 build/ci/$*.log | sed 's/^/$*| /'; \
	    exit 1; \
	fi

clean:
	rm -rf $(addprefix build/,$(LEVELS) signoff)
