# Correlation of the flow's parasitics with sign-off

# Build and level to measure
CORRELATE_BUILD ?= build
CORRELATE_LEVEL ?= pe_cluster
CORRELATE_SIGNOFF ?= $(CORRELATE_BUILD)/signoff/$(CORRELATE_LEVEL)
CORRELATE_GRT_pe_cluster ?= $(CORRELATE_BUILD)/pe_cluster/flow/results/asap7/pe_cluster/base
CORRELATE_FINAL_pe_cluster ?= $(CORRELATE_GRT_pe_cluster)
CORRELATE_GRT_vision_array ?= $(CORRELATE_BUILD)/vision_array/final_flow/results/asap7/vision_array/base
CORRELATE_FINAL_vision_array ?= $(CORRELATE_BUILD)/vision_array/eco/results/asap7/vision_array/base
CORRELATE_GRT ?= $(CORRELATE_GRT_$(CORRELATE_LEVEL))
CORRELATE_FINAL ?= $(CORRELATE_FINAL_$(CORRELATE_LEVEL))
CORRELATE_RC ?= tools/layout_rc.tcl
CORRELATE_PLATFORM_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
CORRELATE_UNMATCHED_LIMIT ?= 10
CORRELATE_WORK ?= build/correlation/$(CORRELATE_LEVEL)
CORRELATE_TABLE ?= $(CORRELATE_WORK)/correlation.txt
CORRELATE_JOBS ?= 4
CORRELATE_BLOCKS ?= $(filter-out $(CORRELATE_LEVEL),$(LEVELS))

# The flow's databases are the layout tool's own, so that tool times them
CORRELATE_TOOL ?= $(or $(OPENROAD_EXE),$(shell $(MAKE) -s --no-print-directory -f tools/layout.mk \
  --eval='correlate-tool: ; @echo $$(OPENROAD_EXE)' correlate-tool))

CORRELATE_CORNERS := SS FF
CORRELATE_CASES := global_routing placement signoff_spef flow_spef global_routing_after placement_after
CORRELATE_RUNS = $(foreach corner,$(CORRELATE_CORNERS),$(foreach case,$(CORRELATE_CASES),$(CORRELATE_WORK)/runs/$(corner).$(case).tsv))

# Database, parasitics and RC settings of each case
correlate_odb = $(if $(filter %spef,$(1)),$(CORRELATE_FINAL)/6_final.odb,$(CORRELATE_GRT)/5_1_grt.odb)
correlate_parasitics = $(if $(filter signoff_spef,$(1)),$(abspath $(CORRELATE_SIGNOFF))/parasitics/SS.spef,$(if \
  $(filter flow_spef,$(1)),$(abspath $(CORRELATE_FINAL))/6_final.spef,$(patsubst %_after,%,$(1))))
correlate_rc = $(abspath $(if $(filter %_after,$(1)),$(CORRELATE_RC),$(CORRELATE_PLATFORM_RC)))

CORRELATE_ENVIRONMENT = CORRELATE_SIGNOFF=$(abspath $(CORRELATE_SIGNOFF)) CORRELATE_MODE=func PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  CORRELATE_BLOCKS="$(CORRELATE_BLOCKS)"

.PHONY: correlate-parasitics correlate-runs CORRELATE_ALWAYS

correlate-parasitics: correlate-runs
	@echo "correlation report of $(CORRELATE_LEVEL) in $(CORRELATE_TABLE)"
	@$(CORRELATE_ENVIRONMENT) CORRELATE_STEP=report CORRELATE_RUNS=$(abspath $(CORRELATE_WORK)/runs) \
	    CORRELATE_DEF=$(abspath $(CORRELATE_FINAL))/6_final.def CORRELATE_FLOW_SPEF=$(abspath $(CORRELATE_FINAL))/6_final.spef \
	    CORRELATE_PLATFORM_RC=$(CORRELATE_PLATFORM_RC) CORRELATE_UNMATCHED_LIMIT=$(CORRELATE_UNMATCHED_LIMIT) \
	    CORRELATE_TABLE=$(abspath $(CORRELATE_TABLE)) CORRELATE_FITTED=$(abspath $(CORRELATE_WORK))/fitted_rc.tcl \
	    CORRELATE_COMMAND="make correlate-parasitics CORRELATE_BUILD=$(CORRELATE_BUILD) CORRELATE_LEVEL=$(CORRELATE_LEVEL) (build $(realpath $(CORRELATE_BUILD)))" \
	    tclsh scripts/correlate_parasitics.tcl > $(CORRELATE_WORK)/report.log 2>&1 \
	    || { tail -n 20 $(CORRELATE_WORK)/report.log; exit 1; }
	@cat $(CORRELATE_TABLE)

# Time every case in its own session, a few side by side
correlate-runs:
	@test -n "$(CORRELATE_TOOL)" || { echo "Error: no layout tool for the correlation"; exit 1; }
	@mkdir -p $(CORRELATE_WORK)/runs
	@$(MAKE) --no-print-directory -j $(CORRELATE_JOBS) -f $(firstword $(MAKEFILE_LIST)) $(CORRELATE_RUNS)

CORRELATE_ALWAYS:

define correlate_case
$(CORRELATE_WORK)/runs/$(1).$(2).tsv: CORRELATE_ALWAYS
	@echo "correlation: timing $(1) $(2)"
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(CORRELATE_ENVIRONMENT) CORRELATE_STEP=time CORRELATE_CORNER=$(1) CORRELATE_ODB=$(abspath $(call correlate_odb,$(2))) \
	    CORRELATE_PARASITICS=$(call correlate_parasitics,$(2)) CORRELATE_RC=$(call correlate_rc,$(2)) \
	    CORRELATE_OUT=$$(abspath $$(basename $$@)) \
	    $(CORRELATE_TOOL) -no_init -no_splash -threads 1 -exit scripts/correlate_parasitics.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -n 20 $$(basename $$@).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "Error: $$@ was not written"; exit 1; }
endef
$(foreach corner,$(CORRELATE_CORNERS),$(foreach case,$(CORRELATE_CASES),$(eval $(call correlate_case,$(corner),$(case)))))
