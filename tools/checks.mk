# Scan shift and reset X checks

PYTHON ?= python3
POPPY ?= poppy
GATESYN ?= gatesyn
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 3
CHECK_TIME_LIMIT ?= 600
CHECKS_DIR ?= build/checks

.PHONY: check-scan check-xprop

poppy_run = timeout $(CHECK_TIME_LIMIT) $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS)

# Routed netlists and stitching logs of the layout
SCAN_NETLIST_pe_cluster ?= build/pnr/pe_cluster/results/asap7/pe_cluster/base/6_final.v
SCAN_NETLIST_vision_array ?= build/pnr/vision_array/results/asap7/vision_array/base/6_final.v
SCAN_STITCH_LOG_pe_cluster ?= build/pnr/pe_cluster/logs/asap7/pe_cluster/base/3_1_place_gp_skip_io.log
SCAN_STITCH_LOG_vision_array ?= build/pnr/vision_array/logs/asap7/vision_array/base/3_1_place_gp_skip_io.log

# Netlists and chain lengths of each level
# The top runs with the partition's routed netlist in each of its copies.
SCAN_INPUTS_pe_cluster = $(SCAN_NETLIST_pe_cluster) $(SCAN_STITCH_LOG_pe_cluster)
SCAN_INPUTS_vision_array = $(SCAN_INPUTS_pe_cluster) $(SCAN_NETLIST_vision_array) $(SCAN_STITCH_LOG_vision_array)
SCAN_NETLISTS_pe_cluster = $(SCAN_NETLIST_pe_cluster)
SCAN_NETLISTS_vision_array = $(SCAN_NETLIST_pe_cluster) $(SCAN_NETLIST_vision_array)
SCAN_LENGTHS_pe_cluster = --partition-log $(SCAN_STITCH_LOG_pe_cluster) --partition-netlist $(SCAN_NETLIST_pe_cluster)
SCAN_LENGTHS_vision_array = $(SCAN_LENGTHS_pe_cluster) \
  --top-log $(SCAN_STITCH_LOG_vision_array) --top-netlist $(SCAN_NETLIST_vision_array)
SCAN_DEFINES_vision_array = +define+SCAN_TOP

# Cell models
# The kit's Verilog models cover the RVT cells alone, so gatesyn writes models
# of all three thresholds from the Liberty functions. It writes none for the
# clock gates, which come from rtl/sim and tests/scan/cells.
SCAN_CELL_LIBERTY = $(foreach threshold,LVT RVT SLVT, \
  $(foreach group,AO_$(threshold)_TT_nldm_211120.lib.gz OA_$(threshold)_TT_nldm_211120.lib.gz \
                  SIMPLE_$(threshold)_TT_nldm_211120.lib.gz INVBUF_$(threshold)_TT_nldm_220122.lib.gz \
                  SEQ_$(threshold)_TT_nldm_220123.lib, \
    $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
SCAN_MODELS = $(wildcard rtl/sim/*.v) $(wildcard tests/scan/cells/*.v)

$(CHECKS_DIR)/scan/cells.v: $(SCAN_CELL_LIBERTY)
	@echo "cell models from the kit's Liberty, in $@"
	@mkdir -p $(@D)
	@$(GATESYN) models $(addprefix --lib ,$^) -o $@.part > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	@mv $@.part $@

# Shift a pattern through every chain of one level
define scan_check
$(CHECKS_DIR)/scan/$(1).pass: $(CHECKS_DIR)/scan/cells.v $(SCAN_INPUTS_$(1)) $(SCAN_MODELS) \
                              tests/scan/scan_shift_tb.sv tests/scan/chain_lengths.py
	@echo "scan shift of $(1), logged in $(CHECKS_DIR)/scan/$(1).log"
	@rm -f $$@
	@$(PYTHON) tests/scan/chain_lengths.py $(SCAN_LENGTHS_$(1)) -o $(CHECKS_DIR)/scan/$(1).lengths
	@$(poppy_run) -nospecify --top scan_shift_tb $(SCAN_DEFINES_$(1)) +lengths=$(CHECKS_DIR)/scan/$(1).lengths \
	    $(CHECKS_DIR)/scan/cells.v $(SCAN_MODELS) $(SCAN_NETLISTS_$(1)) tests/scan/scan_shift_tb.sv \
	    > $(CHECKS_DIR)/scan/$(1).log 2>&1 \
	    || { grep -m 20 -E '^(ERROR|FATAL)' $(CHECKS_DIR)/scan/$(1).log; \
	         grep -E '^scan shift' $(CHECKS_DIR)/scan/$(1).log || tail -n 20 $(CHECKS_DIR)/scan/$(1).log; exit 1; }
	@grep -E '^(chain|scan shift)' $(CHECKS_DIR)/scan/$(1).log
	@grep -q '^scan shift of $(1): [0-9]* passed, 0 failed$$$$' $(CHECKS_DIR)/scan/$(1).log
	@touch $$@
endef

$(foreach level,pe_cluster vision_array,$(eval $(call scan_check,$(level))))

check-scan: $(CHECKS_DIR)/scan/pe_cluster.pass $(CHECKS_DIR)/scan/vision_array.pass

# Sources of the reset X check
XPROP_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The kit's cell models serve the revision register's tie cells.
XPROP_SOURCES = $(CHECKS_DIR)/scan/cells.v $(XPROP_RTL) $(wildcard rtl/sim/*.v) tb/vision_array_tb.sv \
  tests/xcheck/control_xcheck.sv

# Runs of the testbench's reset test
# The four-state runs start from unknown and check the control outputs. The
# two-state runs start the design from random values, where the testbench's
# own checks show a register that its reset misses.
XPROP_RUNS = unknown_kernel unknown_morph random_kernel random_morph
XPROP_ARGS_unknown_kernel = +test=resets
XPROP_ARGS_unknown_morph = +test=resets +seed=2 +case=morph
XPROP_ARGS_random_kernel = --two-state=random:1 --two-state-module vision_array +test=resets
XPROP_ARGS_random_morph = --two-state=random:2 --two-state-module vision_array +test=resets +seed=2 +case=morph

define xprop_check
$(CHECKS_DIR)/xprop/$(1).pass: $(XPROP_SOURCES)
	@echo "reset X check $(1), logged in $(CHECKS_DIR)/xprop/$(1).log"
	@mkdir -p $(CHECKS_DIR)/xprop
	@rm -f $$@
	@$(poppy_run) --top vision_array_tb $(XPROP_ARGS_$(1)) $(XPROP_SOURCES) > $(CHECKS_DIR)/xprop/$(1).log 2>&1 \
	    || { grep -m 10 -E '^(ERROR|FATAL)' $(CHECKS_DIR)/xprop/$(1).log; \
	         grep -E '^(BENCH|control outputs)' $(CHECKS_DIR)/xprop/$(1).log || tail -n 20 $(CHECKS_DIR)/xprop/$(1).log; \
	         exit 1; }
	@grep -E '^(BENCH|control outputs)' $(CHECKS_DIR)/xprop/$(1).log
	@grep -q '^BENCH PASS$$$$' $(CHECKS_DIR)/xprop/$(1).log
	@grep -q '^control outputs: PASS' $(CHECKS_DIR)/xprop/$(1).log
	@touch $$@
endef

$(foreach run,$(XPROP_RUNS),$(eval $(call xprop_check,$(run))))

check-xprop: $(foreach run,$(XPROP_RUNS),$(CHECKS_DIR)/xprop/$(run).pass)

# Revision register testbench, on the RTL and on the netlists of both levels
# The netlists run with the cell models of the scan check. The bench passes
# only when its last line is BENCH PASS.
ID_BENCH = tb/vision_array_id_tb.sv
ID_SEED ?= 3
ID_RUNS = rtl synth final
ID_SOURCES_rtl ?= $(XPROP_RTL)
ID_SOURCES_synth ?= build/pe_cluster/synth/pe_cluster.v build/vision_array/synth/vision_array.v
ID_SOURCES_final ?= $(SCAN_NETLIST_pe_cluster) build/vision_array/eco/results/asap7/vision_array/base/6_final.v

define id_check
$(CHECKS_DIR)/id/$(1).pass: $(CHECKS_DIR)/scan/cells.v $(ID_SOURCES_$(1)) $(SCAN_MODELS) $(ID_BENCH)
	@echo "ID testbench on the $(1) design, logged in $(CHECKS_DIR)/id/$(1).log"
	@mkdir -p $(CHECKS_DIR)/id
	@rm -f $$@
	@$(poppy_run) -nospecify --top vision_array_id_tb +seed=$(ID_SEED) $(CHECKS_DIR)/scan/cells.v $(SCAN_MODELS) \
	    $(ID_SOURCES_$(1)) $(ID_BENCH) > $(CHECKS_DIR)/id/$(1).log 2>&1 \
	    || { grep -m 20 -E '^(ERROR|FATAL|BENCH)' $(CHECKS_DIR)/id/$(1).log || tail -n 20 $(CHECKS_DIR)/id/$(1).log; exit 1; }
	@grep -E '^(ERROR|ID bench|BENCH)' $(CHECKS_DIR)/id/$(1).log
	@[ "$$$$(grep -v '^$$$$' $(CHECKS_DIR)/id/$(1).log | tail -n 1)" = "BENCH PASS" ]
	@touch $$@
endef

$(foreach run,$(ID_RUNS),$(eval $(call id_check,$(run))))

.PHONY: check-id check-id-rtl check-id-synth

check-id: $(CHECKS_DIR)/id/final.pass
check-id-rtl: $(CHECKS_DIR)/id/rtl.pass
check-id-synth: $(CHECKS_DIR)/id/synth.pass

# Egress timing probe
# The top testbench's morph test runs each of the probe's cases from a folder
# of its own, with the probe bound into the top. The probe prints figures and
# judges nothing; the run fails unless the bench passes and the figures print.
PROBE_DIR ?= build/probe
PROBE_SOURCES = $(abspath $(CHECKS_DIR)/scan/cells.v $(XPROP_RTL) $(wildcard rtl/sim/*.v) tb/vision_array_tb.sv \
  tests/probes/egress_timing.sv)

.PHONY: probe-egress

probe-egress: $(CHECKS_DIR)/scan/cells.v
	@rm -rf $(PROBE_DIR)
	@mkdir -p $(PROBE_DIR)
	@$(PYTHON) tests/probes/egress_cases.py $(PROBE_DIR)
	@for folder in $(PROBE_DIR) $(PROBE_DIR)/headers; do \
	    echo "egress probe in $$folder, logged in $$folder/probe.log"; \
	    ( cd $$folder && $(poppy_run) --top vision_array_tb +test=morph $(PROBE_SOURCES) > probe.log 2>&1 ) \
	        || { tail -n 20 $$folder/probe.log; exit 1; }; \
	    grep -E '^(egress probe|BENCH)' $$folder/probe.log; \
	    grep -q '^BENCH PASS$$' $$folder/probe.log || exit 1; \
	    grep -q '^egress probe: [0-9]* beats in' $$folder/probe.log || exit 1; \
	done
