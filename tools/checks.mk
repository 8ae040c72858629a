# Netlist, layout and hand-off view checks beside the sign-off command, run with Poppy, laypnr and OpenSTA
# (make -f tools/checks.mk checks, and check-views for the views)
# Each check-NAME-bad target runs its check on a damaged or generated bad input and passes only when the check fails.

CHECK_DESIGN_DIR ?= build/honeyguide_dpd
CHECK_DIR ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIBERTY ?= $(CHECK_PLATFORM)/lib/NLDM
POPPY ?= poppy
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
CHECK_THREADS ?= 3

# Inputs. Until routing writes the final netlist, the checks on it take one written from the placed database.
FINAL_NETLIST ?= $(firstword $(wildcard $(CHECK_DESIGN_DIR)/results/6_final.v) $(CHECK_DIR)/placed.v)
PLACED_ODB ?= $(CHECK_DESIGN_DIR)/results/3_5_place_dp.odb
SYNTH_NETLIST_FILE ?= $(CHECK_DESIGN_DIR)/synth/honeyguide_dpd.v
FLOORPLAN_ODB ?= $(CHECK_DESIGN_DIR)/results/2_floorplan.odb
PLACED_DEF_FILE ?= $(CHECK_DESIGN_DIR)/placed.def

# Targets from the requirements
LATENCY_CYCLES := 64
FANOUT_LIMIT := 24
SLVT_LIMIT_PCT := 32
UTIL_START_PCT := 54
# The core is sized in whole steps of 8 sites and 8 rows, which moves the start by up to about 0.7 points.
UTIL_TOLERANCE := 1
SCAN_CYCLES ?= 4000
CHECK_SEED ?= 1

CHECK_MODELS := $(CHECK_DIR)/cells.v sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v
POPPY_SIM = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --seed $(CHECK_SEED)
CHECKS := check-latency check-fanout check-slvt check-util check-floorplan check-xprop check-scan

.PHONY: checks checks-bad $(CHECKS) $(CHECKS:%=%-bad)

checks:
	@passed=0; failed=""; for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed="$$failed $$check"; fi; \
	done; \
	echo "checks: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

checks-bad:
	@failed=""; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-bad || failed="$$failed $$check-bad"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not caught:$$failed"; exit 1; else echo "every check failed on its bad input"; fi

# Kit cell models of all three thresholds, and the placed netlist
$(CHECK_DIR)/cells.v: scripts/cell_models.py
	mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/cell_models.py --models $(CHECK_PLATFORM)/verilog/stdcell --out $@

$(CHECK_DIR)/placed.v: $(PLACED_ODB) scripts/write_netlist.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/write_netlist.tcl > $(CHECK_DIR)/placed.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/placed.log; exit 1; }

# Functional netlist run: folder, netlist, plusargs, stimulus options. A simulator that stops early leaves a
# log without its closing line, which the check then fails.
define netlist_run
	mkdir -p $(1)
	$(PYTHON) tests/checks/netlist_stimulus.py --out $(1)/stimulus.txt --seed $(CHECK_SEED) $(4)
	$(POPPY_SIM) $(CHECK_MODELS) $(2) tests/checks/netlist_tb.sv --top netlist_tb \
	  +stimulus=$(1)/stimulus.txt +seed=$(CHECK_SEED) $(3) > $(1)/run.log 2>&1 || echo "simulation exited with $$?"
endef

define scan_run
	mkdir -p $(1)
	$(POPPY_SIM) $(CHECK_MODELS) $(2) tests/checks/scan_shift_tb.sv --top scan_shift_tb \
	  +cycles=$(SCAN_CYCLES) +seed=$(CHECK_SEED) > $(1)/run.log 2>&1 || echo "simulation exited with $$?"
endef

# Latency on the final netlist
check-latency: $(CHECK_DIR)/cells.v $(FINAL_NETLIST)
	@echo "latency on $(FINAL_NETLIST)"
	$(call netlist_run,$(CHECK_DIR)/latency,$(FINAL_NETLIST),,--samples 40)
	$(PYTHON) scripts/check_latency.py --log $(CHECK_DIR)/latency/run.log --stimulus $(CHECK_DIR)/latency/stimulus.txt \
	  --latency $(LATENCY_CYCLES)

check-latency-bad: $(CHECK_DIR)/cells.v $(FINAL_NETLIST)
	$(PYTHON) tests/checks/damage_netlist.py --netlist $(FINAL_NETLIST) --liberty-dir $(CHECK_LIBERTY) \
	  --delay 'tx_corr_lo_q[3]' --out $(CHECK_DIR)/bad/latency.v
	$(call netlist_run,$(CHECK_DIR)/bad/latency,$(CHECK_DIR)/bad/latency.v,,--samples 40)
	! $(PYTHON) scripts/check_latency.py --log $(CHECK_DIR)/bad/latency/run.log \
	  --stimulus $(CHECK_DIR)/bad/latency/stimulus.txt --latency $(LATENCY_CYCLES)

# Fanout and SLVT share of the final netlist
check-fanout: $(FINAL_NETLIST)
	@echo "fanout of $(FINAL_NETLIST)"
	$(PYTHON) scripts/check_fanout.py --netlist $(FINAL_NETLIST) --liberty-dir $(CHECK_LIBERTY) --limit $(FANOUT_LIMIT)

check-fanout-bad:
	! $(PYTHON) scripts/check_fanout.py --netlist tests/cases/checks/fanout_25.v --liberty-dir $(CHECK_LIBERTY) \
	  --limit $(FANOUT_LIMIT)

check-slvt: $(FINAL_NETLIST)
	@echo "SLVT share of $(FINAL_NETLIST)"
	$(PYTHON) scripts/check_slvt.py --netlist $(FINAL_NETLIST) --limit $(SLVT_LIMIT_PCT)

check-slvt-bad:
	! $(PYTHON) scripts/check_slvt.py --netlist tests/cases/checks/slvt_33.v --limit $(SLVT_LIMIT_PCT)

# Utilization of the floorplan
check-util:
	@echo "utilization of $(FLOORPLAN_ODB)"
	mkdir -p $(CHECK_DIR)
	UTIL_DB=$(FLOORPLAN_ODB) UTIL_TARGET=$(UTIL_START_PCT) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
	  $(LAYPNR) -threads 1 -exit scripts/check_util.tcl > $(CHECK_DIR)/util.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|OPEN|  )" $(CHECK_DIR)/util.log || tail -5 $(CHECK_DIR)/util.log; test $$status -eq 0

check-util-bad: $(FLOORPLAN_ODB)
	mkdir -p $(CHECK_DIR)/bad
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_DAMAGED_ODB=$(CHECK_DIR)/bad/floorplan.odb \
	  $(LAYPNR) -threads 1 -exit tests/checks/damage_floorplan.tcl > $(CHECK_DIR)/bad/floorplan.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-util FLOORPLAN_ODB=$(CHECK_DIR)/bad/floorplan.odb

# Fixed outline, macros, ports and scan chains of the placed design
check-floorplan: $(PLACED_DEF_FILE)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF_FILE) --config flow/config.mk

# The same placement against an outline one site step wider, with its M6-M7 supply vias moved, with the
# lower ends of its M7 straps moved, and without the spare clusters of a region two grid steps across
check-floorplan-bad: $(PLACED_DEF_FILE)
	mkdir -p $(CHECK_DIR)/bad
	sed 's/^export CORE_WIDTH_UM = .*/export CORE_WIDTH_UM = 236.304/' flow/config.mk > $(CHECK_DIR)/bad/config.mk
	! $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF_FILE) --config $(CHECK_DIR)/bad/config.mk > $(CHECK_DIR)/bad/floorplan.txt
	grep "^FAIL die" $(CHECK_DIR)/bad/floorplan.txt
	$(PYTHON) tests/checks/damage_grid.py --vias $(PLACED_DEF_FILE) $(CHECK_DIR)/bad/grid.def
	! $(PYTHON) scripts/check_floorplan.py --def $(CHECK_DIR)/bad/grid.def --config flow/config.mk > $(CHECK_DIR)/bad/grid.txt
	grep "^FAIL VDD: .* feed boxes hold an M6-M7 via" $(CHECK_DIR)/bad/grid.txt
	grep "^FAIL VSS: .* feed boxes hold an M6-M7 via" $(CHECK_DIR)/bad/grid.txt
	$(PYTHON) tests/checks/damage_grid.py --m7-ends $(PLACED_DEF_FILE) $(CHECK_DIR)/bad/ends.def
	! $(PYTHON) scripts/check_floorplan.py --def $(CHECK_DIR)/bad/ends.def --config flow/config.mk > $(CHECK_DIR)/bad/ends.txt
	grep "^FAIL VDD: every node at least" $(CHECK_DIR)/bad/ends.txt
	grep "^FAIL VSS: every node at least" $(CHECK_DIR)/bad/ends.txt
	$(PYTHON) tests/checks/damage_spares.py $(PLACED_DEF_FILE) $(CHECK_DIR)/bad/spares.def --region 35 10 85 55
	! $(PYTHON) scripts/check_floorplan.py --def $(CHECK_DIR)/bad/spares.def --config flow/config.mk > $(CHECK_DIR)/bad/spares.txt
	grep "^FAIL spares: every row site within" $(CHECK_DIR)/bad/spares.txt

# Four-state run of the synthesized netlist, with a core and a configuration reset in traffic
check-xprop: $(CHECK_DIR)/cells.v $(SYNTH_NETLIST_FILE)
	@echo "four-state run of $(SYNTH_NETLIST_FILE)"
	$(call netlist_run,$(CHECK_DIR)/xprop,$(SYNTH_NETLIST_FILE),+resets,--samples 30)
	$(PYTHON) scripts/check_xprop.py --log $(CHECK_DIR)/xprop/run.log

check-xprop-bad: $(CHECK_DIR)/cells.v $(SYNTH_NETLIST_FILE)
	$(PYTHON) tests/checks/damage_netlist.py --netlist $(SYNTH_NETLIST_FILE) --liberty-dir $(CHECK_LIBERTY) \
	  --float reg_irq --out $(CHECK_DIR)/bad/xprop.v
	$(call netlist_run,$(CHECK_DIR)/bad/xprop,$(CHECK_DIR)/bad/xprop.v,+resets,--samples 30)
	! $(PYTHON) scripts/check_xprop.py --log $(CHECK_DIR)/bad/xprop/run.log

# Scan shift through every chain of the final netlist
check-scan: $(CHECK_DIR)/cells.v $(FINAL_NETLIST)
	@echo "scan shift of $(FINAL_NETLIST)"
	$(call scan_run,$(CHECK_DIR)/scan,$(FINAL_NETLIST))
	$(PYTHON) scripts/check_scan.py --netlist $(FINAL_NETLIST) --liberty-dir $(CHECK_LIBERTY) --log $(CHECK_DIR)/scan/run.log

check-scan-bad: $(CHECK_DIR)/cells.v $(FINAL_NETLIST)
	$(PYTHON) tests/checks/damage_netlist.py --netlist $(FINAL_NETLIST) --liberty-dir $(CHECK_LIBERTY) \
	  --skip-scan 3 --out $(CHECK_DIR)/bad/scan.v
	$(call scan_run,$(CHECK_DIR)/bad/scan,$(CHECK_DIR)/bad/scan.v)
	! $(PYTHON) scripts/check_scan.py --netlist $(CHECK_DIR)/bad/scan.v --liberty-dir $(CHECK_LIBERTY) \
	  --log $(CHECK_DIR)/bad/scan/run.log

# Hand-off views, each read as the top would first read it. The timing session reads the routed
# database that wrote the views, and OpenSTA reads the netlist and constraints as an integrator would.
CHECK_VIEWS ?= $(CHECK_DESIGN_DIR)/views
CHECK_VIEWS_DEF ?= $(CHECK_DESIGN_DIR)/final/honeyguide_dpd.def
CHECK_VIEWS_ODB ?= $(CHECK_DESIGN_DIR)/results/6_final.odb
VIEWS_CHECK_DIR = $(CHECK_DIR)/views
VIEWS_DESIGN := honeyguide_dpd
STA ?= sta

# Model against block. At the tables' own points what is left is rounding and the derate of the
# model's delay arcs, under 1 ps, so 3 ps stands out. It is about 1% of the 285 ps that the west
# paths keep inside the block, and under half the 8 ps hold uncertainty.
OCV_PCT := 5
VIEWS_TOLERANCE_PS := 3
VIEWS_PORTS := tx_ obs_ reg_
# Input transition (ps) and external load (fF) of each point: the tables' corner, and about what
# the specification's BUFx2 port driver gives at the west and east pins at SS, with the SDC's load.
VIEWS_POINTS := 0 0 80 5

VIEW_CHECKS := check-views-lef check-views-timing check-views-sdc

.PHONY: check-views check-views-bad $(VIEW_CHECKS) $(VIEW_CHECKS:%=%-bad)

check-views:
	@passed=0; failed=""; for check in $(VIEW_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed="$$failed $$check"; fi; \
	done; \
	echo "view checks: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

check-views-bad:
	@failed=""; for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-bad || failed="$$failed $$check-bad"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad views not caught:$$failed"; exit 1; else echo "every view check failed on its bad view"; fi

# Abstract against the routed DEF
check-views-lef:
	@echo "LEF of $(CHECK_VIEWS) against $(CHECK_VIEWS_DEF)"
	$(PYTHON) scripts/check_views_lef.py --lef $(CHECK_VIEWS)/$(VIEWS_DESIGN).lef --def $(CHECK_VIEWS_DEF) \
	  --macro $(VIEWS_DESIGN)

check-views-lef-bad:
	mkdir -p $(VIEWS_CHECK_DIR)/bad
	$(PYTHON) tests/checks/damage_views.py --view $(CHECK_VIEWS)/$(VIEWS_DESIGN).lef --move-pin tx_in_valid \
	  --grow-size 54 --out $(VIEWS_CHECK_DIR)/bad/$(VIEWS_DESIGN).lef
	$(PYTHON) scripts/check_views_lef.py --lef $(VIEWS_CHECK_DIR)/bad/$(VIEWS_DESIGN).lef --def $(CHECK_VIEWS_DEF) \
	  --macro $(VIEWS_DESIGN) > $(VIEWS_CHECK_DIR)/bad/lef.log; status=$$?; cat $(VIEWS_CHECK_DIR)/bad/lef.log; \
	  test $$status -ne 0 && grep -q "^  SIZE" $(VIEWS_CHECK_DIR)/bad/lef.log && grep -q "^  tx_in_valid:" $(VIEWS_CHECK_DIR)/bad/lef.log

# Liberty at SS and FF against the block's own port timing at that corner, one session a corner
define views_timing
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/timing_$(1).txt
	VIEWS_CORNER=$(1) VIEWS_ODB=$(CHECK_VIEWS_ODB) VIEWS_SPEF=$(CHECK_VIEWS)/$(VIEWS_DESIGN).spef \
	  VIEWS_SDC=$(CHECK_VIEWS)/views.sdc VIEWS_FIGURES=$(VIEWS_CHECK_DIR)/timing_$(1).txt \
	  VIEWS_PORTS='$(VIEWS_PORTS:%=%*)' VIEWS_POINTS='$(VIEWS_POINTS)' PLATFORM_DIR=$(CHECK_PLATFORM) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/views_timing.tcl > $(VIEWS_CHECK_DIR)/timing_$(1).log 2>&1 \
	  || { tail -5 $(VIEWS_CHECK_DIR)/timing_$(1).log; exit 1; }
endef

define views_compare
	$(PYTHON) scripts/check_views_timing.py --figures $(VIEWS_CHECK_DIR)/timing_$(1).txt --liberty $(2) \
	  --ports $(VIEWS_PORTS) --derate $(OCV_PCT) --tolerance $(VIEWS_TOLERANCE_PS)
endef

check-views-timing:
	@echo "Liberty of $(CHECK_VIEWS) against $(CHECK_VIEWS_ODB)"
	$(call views_timing,SS)
	$(call views_timing,FF)
	status=0; \
	$(call views_compare,SS,$(CHECK_VIEWS)/$(VIEWS_DESIGN)_ss.lib) || status=1; \
	$(call views_compare,FF,$(CHECK_VIEWS)/$(VIEWS_DESIGN)_ff.lib) || status=1; \
	exit $$status

check-views-timing-bad:
	$(call views_timing,SS)
	mkdir -p $(VIEWS_CHECK_DIR)/bad
	$(PYTHON) tests/checks/damage_views.py --view $(CHECK_VIEWS)/$(VIEWS_DESIGN)_ss.lib --shift-setup tx_in_valid \
	  --ps 5 --out $(VIEWS_CHECK_DIR)/bad/$(VIEWS_DESIGN)_ss.lib
	$(call views_compare,SS,$(VIEWS_CHECK_DIR)/bad/$(VIEWS_DESIGN)_ss.lib) > $(VIEWS_CHECK_DIR)/bad/timing.log; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/bad/timing.log; \
	  test $$status -ne 0 && grep -q "^  tx_in_valid setup rise" $(VIEWS_CHECK_DIR)/bad/timing.log

# Hand-off SDC against the hand-off netlist. Any warning or error of the timer while it reads the
# constraints fails, since each one is an object that the constraints name and the netlist lacks.
VIEWS_SDC_FILE ?= $(CHECK_VIEWS)/$(VIEWS_DESIGN).sdc
VIEWS_SDC_LOG ?= $(VIEWS_CHECK_DIR)/sdc

check-views-sdc:
	@echo "SDC $(VIEWS_SDC_FILE) against $(CHECK_VIEWS)/$(VIEWS_DESIGN).v"
	mkdir -p $(dir $(VIEWS_SDC_LOG))
	VIEWS_CORNER=SS VIEWS_NETLIST=$(CHECK_VIEWS)/$(VIEWS_DESIGN).v VIEWS_SDC=$(VIEWS_SDC_FILE) DESIGN=$(VIEWS_DESIGN) \
	  PLATFORM_DIR=$(CHECK_PLATFORM) $(STA) -no_splash -exit scripts/views_sdc.tcl > $(VIEWS_SDC_LOG).log 2>&1; \
	  status=$$?; sed -n '/^reading /,$$p' $(VIEWS_SDC_LOG).log > $(VIEWS_SDC_LOG)_read.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^read " $(VIEWS_SDC_LOG)_read.log \
	    || grep -E -m 20 "Warning|Error" $(VIEWS_SDC_LOG)_read.log; then \
	    echo "FAIL views sdc: $(VIEWS_SDC_FILE) (exit $$status)"; exit 1; fi; \
	  grep "^read " $(VIEWS_SDC_LOG)_read.log; echo "PASS views sdc: no warning or error"

check-views-sdc-bad:
	mkdir -p $(VIEWS_CHECK_DIR)/bad
	$(PYTHON) tests/checks/damage_views.py --view $(CHECK_VIEWS)/$(VIEWS_DESIGN).sdc --rename-port \
	  --out $(VIEWS_CHECK_DIR)/bad/$(VIEWS_DESIGN).sdc
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-sdc \
	  VIEWS_SDC_FILE=$(VIEWS_CHECK_DIR)/bad/$(VIEWS_DESIGN).sdc VIEWS_SDC_LOG=$(VIEWS_CHECK_DIR)/bad/sdc
	grep "_old" $(VIEWS_CHECK_DIR)/bad/sdc_read.log
