# Synthesis (gatesyn) and layout (OpenROAD-flow-scripts on laypnr) of honeyguide_dpd

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3

DESIGN := honeyguide_dpd
LANES ?= 1
NUM_CORES := 4
BUILD_DIR := $(abspath build/$(DESIGN))
SYNTH_DIR := $(BUILD_DIR)/synth
RESULTS := $(BUILD_DIR)/results
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
PLACED_DEF := $(BUILD_DIR)/placed.def
CI_DIR := $(BUILD_DIR)/ci

# RTL sources, from design.json or else rtl/files.f
RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)

# Cells barred in layout as in synthesis. The platform sets DONT_USE_CELLS itself, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	DONT_USE_CELLS='$(DONT_USE)' \
	NUM_CORES=$(NUM_CORES) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects \
	PLACED_DEF=$(PLACED_DEF) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Synthesis. The file lanes holds the last LANES, so that a change of it alone resynthesizes.
$(shell mkdir -p $(SYNTH_DIR); echo $(LANES) | cmp -s - $(SYNTH_DIR)/lanes || echo $(LANES) > $(SYNTH_DIR)/lanes)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(SYNTH_DIR)/lanes
	@test -n "$(RTL_FILES)" || { echo "no RTL: neither design.json nor rtl/files.f names any file"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath constraints/func.sdc) SYNTH_DIR=$(SYNTH_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(SYNTH_DIR)/synth.log

# The flow takes the netlist as it stands: it is copied in as the flow's synthesis result, and -o keeps
# the flow from ever rebuilding that result itself.
$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $@
	$(ORFS) $@

# Each step restarts when its own scripts change
define orfs_step
$(RESULTS)/$(1).odb: $(RESULTS)/$(2).odb $(3)
	rm -f $$@
	$$(ORFS) $$@
endef

$(eval $(call orfs_step,2_1_floorplan,1_synth,flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl))
$(eval $(call orfs_step,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl))
$(eval $(call orfs_step,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call orfs_step,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl))
$(eval $(call orfs_step,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/scan_stitch.tcl))
$(eval $(call orfs_step,3_2_place_iop,3_1_place_gp_skip_io,))
$(eval $(call orfs_step,3_3_place_gp,3_2_place_iop,flow/port_buffers.tcl))
$(eval $(call orfs_step,3_4_place_resized,3_3_place_gp,))
$(eval $(call orfs_step,3_5_place_dp,3_4_place_resized,flow/placed_def.tcl))

$(PLACED_DEF): $(RESULTS)/3_5_place_dp.odb
	test -f $@

.PHONY: synth floorplan place flow-ci

synth: $(SYNTH_NETLIST)

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) floorplan

place: $(RESULTS)/3_5_place_dp.odb $(PLACED_DEF)
	$(ORFS) place

# Synthesis through global placement, then the checks that CI holds the placed design to. The timer
# names every pattern of the constraints that matches nothing as 'not found'.
flow-ci: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CI_DIR)
	CI_ODB=$< CI_SDC=$(abspath constraints/func.sdc) CI_DEF=$(CI_DIR)/global_place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/ci_checks.tcl > $(CI_DIR)/func.log 2>&1; \
	status=$$?; grep -E "^(CHECK|FAIL)" $(CI_DIR)/func.log; test $$status -eq 0
	CI_ODB=$< CI_SDC=$(abspath constraints/shift.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/ci_checks.tcl > $(CI_DIR)/shift.log 2>&1; \
	status=$$?; grep -E "^(CHECK|FAIL)" $(CI_DIR)/shift.log; test $$status -eq 0
	! grep -H "not found" $(CI_DIR)/func.log $(CI_DIR)/shift.log
	$(PYTHON) scripts/check_floorplan.py --def $(CI_DIR)/global_place.def --config flow/config.mk
