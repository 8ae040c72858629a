# Netlist and layout checks beside the sign-off command, run with Poppy and laypnr (make -f tools/checks.mk checks)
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
	  status=$$?; grep -E "^(PASS|FAIL|  )" $(CHECK_DIR)/util.log || tail -5 $(CHECK_DIR)/util.log; test $$status -eq 0

check-util-bad: $(FLOORPLAN_ODB)
	mkdir -p $(CHECK_DIR)/bad
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_DAMAGED_ODB=$(CHECK_DIR)/bad/floorplan.odb \
	  $(LAYPNR) -threads 1 -exit tests/checks/damage_floorplan.tcl > $(CHECK_DIR)/bad/floorplan.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-util FLOORPLAN_ODB=$(CHECK_DIR)/bad/floorplan.odb

# Fixed outline, macros, ports and scan chains of the placed design
check-floorplan: $(PLACED_DEF_FILE)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF_FILE) --config flow/config.mk

# The same placement against an outline one site step wider
check-floorplan-bad: $(PLACED_DEF_FILE)
	mkdir -p $(CHECK_DIR)/bad
	sed 's/^export CORE_WIDTH_UM = .*/export CORE_WIDTH_UM = 236.304/' flow/config.mk > $(CHECK_DIR)/bad/config.mk
	! $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF_FILE) --config $(CHECK_DIR)/bad/config.mk > $(CHECK_DIR)/bad/floorplan.txt
	grep "^FAIL die" $(CHECK_DIR)/bad/floorplan.txt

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
