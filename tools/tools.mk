# Synthesis and equivalence rules

# Tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Kit and limits
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 4
SYNTH_SLVT_PERCENT ?= 35

# Sources, the simulation models of the macros left out
SYNTH_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_RTL) constraints/design_rules.sdc

# Synthesize one level into build/LEVEL/synth, or from other sources into $(2)/synth
define synthesize
	@echo "synthesis of $(1)$(if $(2), in $(2))"
	rm -rf $(or $(2),build/$(1))/synth
	mkdir -p $(or $(2),build/$(1))/synth
	ASAP7_PLATFORM=$(ASAP7_PLATFORM) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLVT_PERCENT=$(SYNTH_SLVT_PERCENT) \
	    $(GATESYN) tools/synth.tcl $(1) $(or $(2),build/$(1))/synth constraints/$(1)_func.sdc $(or $(3),$(SYNTH_RTL)) \
	    > $(or $(2),build/$(1))/synth/synth.log 2>&1 || { tail -n 20 $(or $(2),build/$(1))/synth/synth.log; exit 1; }
	@grep -v '^safe|' $(or $(2),build/$(1))/synth/synth.log | grep -E 'FLOW-040|^cells'
endef

# Prove one level's netlist equal to its RTL, in build/LEVEL or in $(2). eqcheck refuses
# paths through the build link and inputs in its own folder, so it runs in the real folder
# above them.
define prove
	@echo "equivalence check of $(1)$(if $(2), in $(2))"
	rm -f $(or $(2),build/$(1))/synth/eqcheck.pass
	cd $$(realpath $(or $(2),build/$(1))) && $(EQCHECK) --config synth/eqcheck.yaml > synth/eqcheck.log 2>&1 \
	    || { tail -n 5 synth/eqcheck.log; exit 1; }
	@tail -n 1 $(or $(2),build/$(1))/synth/eqcheck.log
	touch $(or $(2),build/$(1))/synth/eqcheck.pass
endef

.PHONY: synth-pe_cluster synth-vision_array equiv-pe_cluster equiv-vision_array

synth-pe_cluster: build/pe_cluster/synth/pe_cluster.v
synth-vision_array: build/vision_array/synth/vision_array.v
equiv-pe_cluster: build/pe_cluster/synth/eqcheck.pass
equiv-vision_array: build/vision_array/synth/eqcheck.pass

build/pe_cluster/synth/pe_cluster.v: $(SYNTH_INPUTS) constraints/pe_cluster_func.sdc constraints/pe_cluster_common.sdc
	$(call synthesize,pe_cluster)

build/vision_array/synth/vision_array.v: $(SYNTH_INPUTS) constraints/vision_array_func.sdc constraints/vision_array_common.sdc
	$(call synthesize,vision_array)

build/pe_cluster/synth/eqcheck.pass: build/pe_cluster/synth/pe_cluster.v
	$(call prove,pe_cluster)

build/vision_array/synth/eqcheck.pass: build/vision_array/synth/vision_array.v
	$(call prove,vision_array)

# Placed netlist against the RTL
# The scan flip-flops take their functional input while scan_en is held at 0.
# The scan outputs, which the RTL ties low and the chains drive, are taken off
# both the reference and a copy of the netlist. The spare cells are taken off
# the copy too, because the RTL has none and, with their inputs tied and
# their outputs open, a spare flip-flop is a register that nothing reads.
PLACED_LIBERTY = $(foreach threshold,LVT RVT SLVT, \
  $(foreach group,SEQ_$(threshold)_SS_nldm_220123.lib INVBUF_$(threshold)_SS_nldm_220122.lib.gz \
                  SIMPLE_$(threshold)_SS_nldm_211120.lib.gz AO_$(threshold)_SS_nldm_211120.lib.gz \
                  OA_$(threshold)_SS_nldm_211120.lib.gz, \
    $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

define placed_job
input_paths:
  - ['place/eqcheck/reference/$(1).v', 'place/eqcheck/reference/$(1).v.boxes']
  - ['place/eqcheck/$(1).v', 'place/eqcheck/reference/$(1).v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call quoted_list,$(PLACED_LIBERTY) $(2))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call quoted_list,$(3))]
constants: {scan_en: 0}
hints: ['synth/stages']
threads: $(SYNTH_THREADS)
budget_wall_s: 1800
report_json: 'place/eqcheck/eqcheck.json'
endef

.PHONY: equiv-placed-pe_cluster

equiv-placed-pe_cluster: build/pe_cluster/place/eqcheck/eqcheck.pass

build/pe_cluster/place/eqcheck/eqcheck.pass: export EQUIVALENCE_JOB = \
  $(call placed_job,pe_cluster,$(ASAP7_PLATFORM)/lib/NLDM/fakeram_256x64.lib,clk_core)
build/pe_cluster/place/eqcheck/eqcheck.pass: $(call layout_results,pe_cluster)/3_place.odb build/pe_cluster/synth/pe_cluster.v \
                                             scripts/write_netlist.tcl $(SYNTH_RTL)
	@echo "equivalence check of the placed pe_cluster, logged in build/pe_cluster/place/eqcheck"
	rm -rf build/pe_cluster/place/eqcheck
	mkdir -p build/pe_cluster/place/eqcheck/reference
	@$(GATESYN) ref --top pe_cluster $(addprefix --lib ,$(PLACED_LIBERTY) $(ASAP7_PLATFORM)/lib/NLDM/fakeram_256x64.lib) \
	    --remove-port scan_out --findings build/pe_cluster/place/eqcheck/reference/pe_cluster.found \
	    -o build/pe_cluster/place/eqcheck/reference/pe_cluster.v $(SYNTH_RTL) > build/pe_cluster/place/eqcheck/reference.log 2>&1 \
	    || { tail -n 5 build/pe_cluster/place/eqcheck/reference.log; exit 1; }
	@$(call layout_run,pe_cluster) $(call script_run,scripts/write_netlist.tcl) \
	    NETLIST_FILE=$(CURDIR)/build/pe_cluster/place/eqcheck/pe_cluster.v NETLIST_REMOVE_PORTS='scan_out*' \
	    NETLIST_REMOVE_CELLS='spare_*' \
	    > build/pe_cluster/place/eqcheck/netlist.log 2>&1 || { tail -n 5 build/pe_cluster/place/eqcheck/netlist.log; exit 1; }
	@printf '%s\n' "$$EQUIVALENCE_JOB" > build/pe_cluster/place/eqcheck/eqcheck.yaml
	@cd $$(realpath build/pe_cluster) && $(EQCHECK) --config place/eqcheck/eqcheck.yaml > place/eqcheck/eqcheck.log 2>&1 \
	    || { tail -n 5 place/eqcheck/eqcheck.log; exit 1; }
	@tail -n 1 build/pe_cluster/place/eqcheck/eqcheck.log
	touch $@

# Synthesis of an ECO variant's patched sources, with its proof
# The ECO stage lists the sources in ECO_SOURCES and gives the variant's folder.
.PHONY: eco-synthesis
eco-synthesis:
	@test -n "$(ECO_LEVEL)" -a -n "$(ECO_FOLDER)" -a -n "$(ECO_SOURCES)" \
	    || { echo "eco-synthesis needs ECO_LEVEL, ECO_FOLDER and ECO_SOURCES"; exit 1; }
	$(call synthesize,$(ECO_LEVEL),$(ECO_FOLDER),$(ECO_SOURCES))
	$(call prove,$(ECO_LEVEL),$(ECO_FOLDER))
