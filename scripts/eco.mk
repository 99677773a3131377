# Metal-only ECO variants of the routed levels

# A variant LEVEL_NAME takes its patch from eco/LEVEL_NAME and is built in
# build/LEVEL/eco_NAME from a copy of the released routed layout. The
# variant is built again whenever that layout is, since a patch names its
# nets and cells.
ECO ?=
ECO_LEVELS := pe_cluster vision_array
ECO_SOURCE_pe_cluster ?= build/pe_cluster/final/pe_cluster.def
ECO_SOURCE_vision_array ?= build/vision_array/final/vision_array.def
ECO_DESIGN_pe_cluster := designs/pe_cluster.json
ECO_DESIGN_vision_array := design.json
ECO_SCRIPTS = flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl scripts/eco_splice.py scripts/eco_sources.py

# Sign-off groups of a variant, one run each, the DRC last because it is the longest
ECO_SIGNOFF_CHECKS ?= frozen equiv rtl routing lvs slack electrical bench drc

.PHONY: eco-name-missing $(foreach level,$(ECO_LEVELS),eco-$(level) eco-signoff-$(level) eco-checks-$(level))

eco_folder = build/$(1)/eco_$(ECO)
eco_patch = eco/$(1)_$(ECO)
eco_work = eco_$(ECO)/flow
eco_results = $(call layout_results,$(1),$(call eco_work,$(1)))

eco-name-missing:
	@echo "name the ECO, as in make eco-LEVEL ECO=NAME"
	@exit 1

# Variant of one level
# A source patch, where the ECO has one, is applied to copies of the files
# that it changes, and the level is synthesized again from them. The changed
# nets are routed with every other net held and spliced into the released
# DEF. The whole patched layout is then checked, and its netlist and GDS
# are written.
# $(1) level
define eco_variant
eco-$(1): $(if $(ECO),$(call eco_folder,$(1))/$(1).def,eco-name-missing)

$(call eco_folder,$(1))/$(1).def: $(call eco_patch,$(1))/patch.txt $(wildcard $(call eco_patch,$(1))/source.patch) \
                                  $(ECO_SCRIPTS) $(ECO_SOURCE_$(1))
	@test -f $(ECO_SOURCE_$(1)) || { echo "$(ECO_SOURCE_$(1)) is missing: run make final-$(1)"; exit 1; }
	@echo "ECO $(ECO) of $(1) from $(ECO_SOURCE_$(1))"
	rm -rf $(call eco_folder,$(1))
	mkdir -p $(call eco_results,$(1))
	$(if $(wildcard $(call eco_patch,$(1))/source.patch), \
	    $(PYTHON) scripts/eco_sources.py $(call eco_patch,$(1))/source.patch $(ECO_DESIGN_$(1)) \
	        $(call eco_folder,$(1)) $(SYNTH_RTL) && \
	    $(MAKE) --no-print-directory eco-synthesis ECO_LEVEL=$(1) ECO_FOLDER=$(call eco_folder,$(1)) \
	        ECO_SOURCES="$$$$(cat $(call eco_folder,$(1))/sources.txt)")
	$$(call flow_stage,$(1),ECO route,eco_route,$$(call script_run,flow/scripts/eco_route.tcl) \
	    ECO_SOURCE=$(CURDIR)/$(ECO_SOURCE_$(1)) ECO_PATCH=$(CURDIR)/$(call eco_patch,$(1))/patch.txt \
	    ECO_NETS=$(CURDIR)/$(call eco_results,$(1))/eco_nets.txt \
	    ECO_ROUTED_DEF=$(CURDIR)/$(call eco_results,$(1))/eco_routed.def,$(call eco_work,$(1)))
	@grep -E '^(Patch:|Held |Detailed route:|Net )' $$(call stage_log,$(1),,eco_route,,$(call eco_work,$(1)))
	$(PYTHON) scripts/eco_splice.py $(ECO_SOURCE_$(1)) $(call eco_results,$(1))/eco_routed.def \
	    $(call eco_results,$(1))/eco_nets.txt $(call eco_results,$(1))/6_final.def
	$$(call flow_stage,$(1),ECO check,eco_check,$$(call script_run,flow/scripts/eco_check.tcl),$(call eco_work,$(1)))
	@grep -E '^(Whole layout|Wiring faults)' $$(call stage_log,$(1),,eco_check,,$(call eco_work,$(1)))
	$$(call flow_stage,$(1),ECO GDS,eco_gds,do-gds,$(call eco_work,$(1)))
	$(foreach kind,def gds v,cp $(call eco_results,$(1))/6_final.$(kind) $(call eco_folder,$(1))/$(1).$(kind);)
	@echo "ECO $(ECO) of $(1) written to $(call eco_folder,$(1))"

# Sign-off of a variant, one group a run, each into its own folder
eco-signoff-$(1): $(call eco_folder,$(1))/$(1).def
	@failed=""; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
	    echo "sign-off $$$$check of $(1)_$(ECO)"; \
	    $(SIGNOFF) run signoff/$(1)_$(ECO).toml --only $$$$check -j $(SIGNOFF_CORES) \
	        --out $(SIGNOFF_OUT)/$(1)_$(ECO).$$$$check || failed="$$$$failed $$$$check"; \
	done; \
	[ -z "$$$$failed" ] || { echo "FAIL sign-off of $(1)_$(ECO):$$$$failed"; exit 1; }

# Trunk layers and spare distances of the variant, and flat timing and clocks with the variant in place
# The flat checks read the variant's timing run and the other level's whole run.
eco-checks-$(1):
	$(MAKE) --no-print-directory check-flat-timing check-clocks $(CHECKS_DIR)/$(1)_$(ECO)/trunk/$(1).log \
	    $(CHECKS_DIR)/$(1)_$(ECO)/spares/$(1).log \
	    $(if $(filter $(TOP_DESIGN),$(1)),$(CHECKS_DIR)/$(1)_$(ECO)/revision_ties/$(1).log) \
	    CHECKS_DIR=$(CHECKS_DIR)/$(1)_$(ECO) SIGNOFF_OUT_$(1)=$(SIGNOFF_OUT)/$(1)_$(ECO).slack \
	    FINAL_DEF_$(1)=$(call eco_folder,$(1))/$(1).def \
	    REVISION_FLIPPED="$$(strip $$(file <$(call eco_patch,$(1))/revision_flipped.txt))"
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_variant,$(level))))

# Revision testbench of a top variant, on its RTL and on its netlist
# The bench and the RTL are the variant's patched copies where its source
# patch changes them, so that a patch that moves a revision bit carries the
# bench's expected value with it.
eco_design = $(if $(wildcard $(call eco_folder,$(TOP_DESIGN))/design.json),$(call eco_folder,$(TOP_DESIGN))/design.json,design.json)
eco_id_bench = $(firstword $(wildcard $(call eco_folder,$(TOP_DESIGN))/source/$(ID_BENCH)) $(ID_BENCH))

.PHONY: eco-id-$(TOP_DESIGN)
eco-id-$(TOP_DESIGN): $(call eco_folder,$(TOP_DESIGN))/$(TOP_DESIGN).def
	$(MAKE) --no-print-directory check-id-rtl check-id CHECKS_DIR=$(CHECKS_DIR)/$(TOP_DESIGN)_$(ECO) \
	    ID_BENCH=$(eco_id_bench) \
	    ID_SOURCES_rtl="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(eco_design))" \
	    ID_SOURCES_final="$(SCAN_NETLIST_$(PARTITION_DESIGN)) $(call eco_results,$(TOP_DESIGN))/6_final.v"
