# Release 2.2: the patched design (eco/eco1), its synthesis (gatesyn) and the metal-only change on release
# 2.1's routed layout (laypnr), with the flow's last steps to the GDS and the hand-off views

ECO := honeyguide_dpd_eco1
ECO_BUILD := $(abspath build/$(ECO))
ECO_SRC := build/$(ECO)/src
ECO_KEYS := $(ECO_BUILD)/keys
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_RESULTS := $(ECO_BUILD)/results
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_REGISTERS := $(ECO_BUILD)/registers.txt
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds
ECO_PATCHES := $(wildcard eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch)
# Top metal of the change: M5 and above keep their masks.
ECO_TOP_LAYER := M4

ECO_BASE_FILES := design.json $(shell find rtl tb model tests sim scripts -type f ! -path '*__pycache__*' ! -name '*.pyc' | sort)

ORFS_ECO = flock $(ECO_BUILD)/flow.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(ECO_SYNTH_NETLIST) \
	DONT_USE_CELLS='$(DONT_USE)' \
	NUM_CORES=$(NUM_CORES) \
	RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_BUILD)/logs REPORTS_DIR=$(ECO_BUILD)/reports OBJECTS_DIR=$(ECO_BUILD)/objects \
	LAYOUT_SDC=$(RESULTS)/1_2_yosys.sdc \
	-o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

# Keys, as for the layout steps: the patched copy on the patches and the sources, synthesis on the RTL and its patch,
# the change on the start layout, its script and the register table, the last steps on the change
eco_key = $(shell $(PYTHON) scripts/step_key.py $(ECO_KEYS)/$(1).key $(2))
ECO_SOURCE_KEY := $(call eco_key,source,--files scripts/eco_source.py $(ECO_PATCHES) $(ECO_BASE_FILES))
ECO_SYNTH_KEY := $(call eco_key,synth,--files eco/eco1/rtl.patch design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc \
	--text 'LANES=$(LANES) $(NUM_CORES)')
ECO_CHANGE_KEY := $(call eco_key,change,--after $(ECO_KEYS)/synth.key --files flow/reset_eco.tcl scripts/eco_registers.py \
	scripts/def_routes.py $(KEYS)/6_final.key --settings OR_SEED --text '$(ECO_TOP_LAYER)')
ECO_FINAL_KEY := $(call eco_key,final,--after $(ECO_KEYS)/change.key --files flow/final_report.tcl --settings $(FINAL_SETTINGS))
ECO_VIEWS_KEY := $(call eco_key,views,--after $(ECO_KEYS)/final.key --files flow/views.tcl constraints/func.sdc)

# Patched copy, with design.json pointing into it
$(ECO_SRC)/design.json: $(ECO_KEYS)/source.key
	$(PYTHON) scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

$(ECO_SYNTH_NETLIST): $(ECO_KEYS)/synth.key | $(ECO_SRC)/design.json
	mkdir -p $(ECO_SYNTH_DIR)
	RTL_FILES="$(abspath $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))" \
	SDC_FILE=$(abspath constraints/func.sdc) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(ECO_SYNTH_DIR)/synth.log

# Registers whose reset value changes, from the two synthesis runs' register tables
$(ECO_REGISTERS): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_registers.py
	$(PYTHON) scripts/eco_registers.py --base $(SYNTH_DIR)/registers.tsv --changed $(ECO_SYNTH_DIR)/registers.tsv --out $@

# The change starts from release 2.1's final database and writes the flow's fill result, from which the
# flow's own steps make the final database, reports and GDS.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_KEYS)/change.key $(ECO_REGISTERS) | $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	rm -f $@
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(PYTHON) scripts/def_routes.py $(FINAL_DEF) --above $(ECO_TOP_LAYER) --out $(ECO_BUILD)/held_nets.txt
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/reset_eco.tcl) RUN_LOG_NAME_STEM=6_0_reset_eco \
	  ECO_REGISTERS=$(ECO_REGISTERS) ECO_HELD_NETS=$(ECO_BUILD)/held_nets.txt ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  > /dev/null || { rm -f $@; exit 1; }
	test -f $@

$(ECO_RESULTS)/6_final.odb: $(ECO_KEYS)/final.key | $(ECO_RESULTS)/6_1_fill.odb
	rm -f $@
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds || { rm -f $@; exit 1; }

# The final DEF against release 2.1's: which nets and layers changed. A change above the top layer stops
# the build, and nets that the router moved without being asked are listed.
$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) &: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_FINAL_DIR)
	$(PYTHON) scripts/def_routes.py $(FINAL_DEF) $(ECO_RESULTS)/6_final.def --list \
	  --touched $(ECO_BUILD)/reports/6_0_reset_eco_nets.txt --top $(ECO_TOP_LAYER) > $(ECO_BUILD)/reports/6_0_reset_eco_routes.txt \
	  || { tail -3 $(ECO_BUILD)/reports/6_0_reset_eco_routes.txt; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)

# Hand-off views of the changed layout, made as release 2.1's
ECO_VIEWS := $(ECO_VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN)_ss.lib $(ECO_VIEWS_DIR)/$(DESIGN)_ff.lib \
	$(ECO_VIEWS_DIR)/$(DESIGN).v $(ECO_VIEWS_DIR)/$(DESIGN).spef $(ECO_VIEWS_DIR)/$(DESIGN).sdc

$(ECO_VIEWS_DIR)/views.key: $(ECO_KEYS)/views.key $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_VIEWS_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(ECO_VIEWS_DIR)/views.sdc
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS_DIR)/$(DESIGN).spef
	for corner in SS FF; do \
	  VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_SPEF=$(ECO_RESULTS)/6_final.spef VIEWS_SDC=$(ECO_VIEWS_DIR)/views.sdc \
	  VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/views.tcl > $(ECO_VIEWS_DIR)/views_$$corner.log 2>&1 \
	  || { tail -20 $(ECO_VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO_KEYS)/views.key $@

$(ECO_VIEWS): $(ECO_VIEWS_DIR)/views.key

.PHONY: eco-source eco-synth eco-layout eco
eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS)
eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
eco: eco-layout $(ECO_VIEWS)

# Patched bench against release 2.1 (make eco-bench-bad): its reset-value runs pass on the patched RTL and fail on
# 2.1's RTL and final netlist, at the power-on read of LOOP_DELAY and at the first adapted corrections. The
# simulator exits with 0 after BENCH FAIL, so the verdict is read from each log.
ECO_BENCH_DIR := $(ECO_BUILD)/bench_21
eco_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

define eco_bench_runs
	mkdir -p $(ECO_BENCH_DIR)/$(1)
	for run in reset_values reset_adapt; do $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --seed $(CHECK_SEED) \
	  --top honeyguide_dpd_tb $(2) $(ECO_SRC)/tb/honeyguide_dpd_tb.sv +test=$$run +period_ns=0.8138 \
	  > $(ECO_BENCH_DIR)/$(1)/$$run.log 2>&1; done
endef

.PHONY: eco-bench-bad
eco-bench-bad: $(ECO_SRC)/design.json $(CHECK_DIR)/cells.v
	test -f $(RESULTS)/6_final.v
	$(call eco_bench_runs,patched,$(CHECK_DIR)/cells.v $(ECO_SRC)/sim/*.v $(call eco_files,$(ECO_SRC)/design.json))
	$(call eco_bench_runs,rtl_21,$(CHECK_DIR)/cells.v sim/*.v $(call eco_files,design.json))
	$(call eco_bench_runs,netlist_21,$(CHECK_MODELS) $(RESULTS)/6_final.v)
	cd $(ECO_BENCH_DIR) && for run in reset_values reset_adapt; do \
	  grep -Hx "BENCH PASS" patched/$$run.log || { echo "FAIL patched/$$run.log"; exit 1; }; done
	cd $(ECO_BENCH_DIR) && for log in rtl_21/reset_values.log netlist_21/reset_values.log; do grep -q "^BENCH FAIL" $$log \
	  && grep -m1 -H "^ERROR" $$log | grep "read 015: read 00000004, expected 00000006" || { echo "FAIL $$log"; exit 1; }; done
	cd $(ECO_BENCH_DIR) && for log in rtl_21/reset_adapt.log netlist_21/reset_adapt.log; do grep -q "^BENCH FAIL" $$log \
	  && grep -m1 -H "^ERROR" $$log | grep "corrections .* expected" || { echo "FAIL $$log"; exit 1; }; done

# Model tests of the patched copy
.PHONY: eco-model-test
eco-model-test: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# The patched copy's case files are what its generator writes
.PHONY: eco-cases
eco-cases: $(ECO_SRC)/design.json
	rm -rf $(ECO_BUILD)/cases
	cd $(ECO_SRC) && $(PYTHON) tests/gen_cases.py --out $(ECO_BUILD)/cases > $(ECO_BUILD)/cases.log
	diff -r -x checks -I '^# Generated by' $(ECO_BUILD)/cases $(ECO_SRC)/tests/cases
