# Synthesis (gatesyn) and layout (OpenROAD-flow-scripts on laypnr) of honeyguide_dpd

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3

DESIGN := honeyguide_dpd
LANES ?= 1
NUM_CORES := 4
BUILD_DIR := $(abspath build/$(DESIGN))
SYNTH_DIR := $(BUILD_DIR)/synth
RESULTS := $(BUILD_DIR)/results
KEYS := $(BUILD_DIR)/keys
FINAL_DIR := $(BUILD_DIR)/final
VIEWS_DIR := $(BUILD_DIR)/views
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
PLACED_DEF := $(BUILD_DIR)/placed.def
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
CI_DIR := $(BUILD_DIR)/ci

# RTL sources, from design.json or else rtl/files.f
RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)

# Cells barred in layout as in synthesis. The platform sets DONT_USE_CELLS itself, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Every call runs one or more of the flow's do- targets, which run a step without looking at dates; the
# keys below decide what is redone. -o keeps the flow from ever rebuilding the synthesis result itself.
# The lock keeps two make runs from writing the same step's results at once.
ORFS = flock $(BUILD_DIR)/flow.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	DONT_USE_CELLS='$(DONT_USE)' \
	NUM_CORES=$(NUM_CORES) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects \
	PLACED_DEF=$(PLACED_DEF) \
	LAYOUT_SDC=$(RESULTS)/1_2_yosys.sdc \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Step keys
# A step's key hashes the scripts and settings that it reads and the key of the step before it. The key
# file is rewritten only when the hash changes, so a step is redone when its inputs change in content,
# not in date, and an edit restarts the flow at the step that reads it. Settings are variables of
# flow/config.mk, each listed at the first step that reads it. The first layout step takes every
# variable that no later step lists.
step_key = $(shell $(PYTHON) scripts/step_key.py $(KEYS)/$(1).key $(2))

FLOORPLAN_SETTINGS := CORE_UTILIZATION_TARGET CORE_ASPECT_WIDE CORE_WIDTH_UM CORE_HEIGHT_UM CORE_MARGIN_UM CORE_MARGIN_NORTH_UM PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL \
	IO_CONSTRAINTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
MACRO_SETTINGS := MACRO_PLACEMENT_TCL MACRO_HALO_UM MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PLACE_HALO HOLD_BUFFERS_PER_PIN
TAPCELL_SETTINGS := TAPCELL_TCL POST_TAPCELL_TCL SPARE_PITCH_UM SPARE_REACH_UM
PDN_SETTINGS := PDN_TCL POST_PDN_TCL
GLOBAL_PLACE_SETTINGS := SCAN_CHAINS_CORE SCAN_ENABLE_TCL SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFERS POST_GLOBAL_PLACE_SKIP_IO_TCL PLACE_DENSITY_LB_ADDON POST_GLOBAL_PLACE_TCL
DETAIL_PLACE_SETTINGS := PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
CTS_SETTINGS := PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CTS_ARGS CTS_BUF_LIST HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
GLOBAL_ROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS MAX_REPAIR_ANTENNAS_ITER_GRT \
	SKIP_INCREMENTAL_REPAIR
DETAIL_ROUTE_SETTINGS := PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS MAX_REPAIR_ANTENNAS_ITER_DRT \
	DETAILED_ROUTE_END_ITERATION OR_SEED
FINAL_SETTINGS := PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL USE_FILL
STEP_SETTINGS := $(FLOORPLAN_SETTINGS) $(MACRO_SETTINGS) $(TAPCELL_SETTINGS) $(PDN_SETTINGS) $(GLOBAL_PLACE_SETTINGS) \
	$(DETAIL_PLACE_SETTINGS) $(CTS_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) $(DETAIL_ROUTE_SETTINGS) $(FINAL_SETTINGS)

SYNTH_KEY := $(call step_key,synth,--files design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc --text 'LANES=$(LANES) $(NUM_CORES)')
LOAD_KEY := $(call step_key,1_synth,--after $(KEYS)/synth.key --files constraints/func.sdc constraints/layout.sdc \
	--except $(STEP_SETTINGS) --text '$(DONT_USE) $(NUM_CORES)')
FLOORPLAN_KEY := $(call step_key,2_1_floorplan,--after $(KEYS)/1_synth.key \
	--files flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl --settings $(FLOORPLAN_SETTINGS))
MACRO_KEY := $(call step_key,2_2_floorplan_macro,--after $(KEYS)/2_1_floorplan.key --files flow/macro_place.tcl \
	--settings $(MACRO_SETTINGS))
TAPCELL_KEY := $(call step_key,2_3_floorplan_tapcell,--after $(KEYS)/2_2_floorplan_macro.key --files flow/tapcell.tcl flow/spares.tcl \
	--settings $(TAPCELL_SETTINGS))
PDN_KEY := $(call step_key,2_4_floorplan_pdn,--after $(KEYS)/2_3_floorplan_tapcell.key --files flow/pdn.tcl flow/pdn_feed.tcl \
	--settings $(PDN_SETTINGS))
STITCH_KEY := $(call step_key,3_1_place_gp_skip_io,--after $(KEYS)/2_4_floorplan_pdn.key --files flow/scan_stitch.tcl \
	--settings $(GLOBAL_PLACE_SETTINGS))
PINS_KEY := $(call step_key,3_2_place_iop,--after $(KEYS)/3_1_place_gp_skip_io.key)
GLOBAL_PLACE_KEY := $(call step_key,3_3_place_gp,--after $(KEYS)/3_2_place_iop.key --files flow/port_buffers.tcl flow/scan_enable_tree.tcl)
RESIZE_KEY := $(call step_key,3_4_place_resized,--after $(KEYS)/3_3_place_gp.key)
DETAIL_PLACE_KEY := $(call step_key,3_5_place_dp,--after $(KEYS)/3_4_place_resized.key --files flow/placed_repair.tcl flow/placed_def.tcl \
	--settings $(DETAIL_PLACE_SETTINGS))
CTS_KEY := $(call step_key,4_cts,--after $(KEYS)/3_5_place_dp.key --files flow/cts_setup.tcl flow/cts_repair.tcl \
	--settings $(CTS_SETTINGS))
GLOBAL_ROUTE_KEY := $(call step_key,5_1_grt,--after $(KEYS)/4_cts.key \
	--settings $(GLOBAL_ROUTE_SETTINGS))
DETAIL_ROUTE_KEY := $(call step_key,5_3_fillcell,--after $(KEYS)/5_1_grt.key --settings $(DETAIL_ROUTE_SETTINGS))
ECO_KEY := $(call step_key,5_route,--after $(KEYS)/5_3_fillcell.key --files flow/eco.tcl)
FINAL_KEY := $(call step_key,6_final,--after $(KEYS)/5_route.key --files flow/final_report.tcl --settings $(FINAL_SETTINGS))
VIEWS_KEY := $(call step_key,views,--after $(KEYS)/6_final.key --files flow/views.tcl constraints/func.sdc)
PICTURE_KEY := $(call step_key,picture,--after $(KEYS)/6_final.key --files flow/layout_picture.tcl)

# Synthesis. The file lanes holds the last LANES for the rules that read it.
$(shell mkdir -p $(SYNTH_DIR); echo $(LANES) | cmp -s - $(SYNTH_DIR)/lanes || echo $(LANES) > $(SYNTH_DIR)/lanes)

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@test -n "$(RTL_FILES)" || { echo "no RTL: neither design.json nor rtl/files.f names any file"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath constraints/func.sdc) SYNTH_DIR=$(SYNTH_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(SYNTH_DIR)/synth.log

# The flow takes the netlist as it stands, copied in as its synthesis result. Its own SDC is the
# functional one with the layout additions appended.
$(RESULTS)/1_synth.odb: $(KEYS)/1_synth.key | $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cat constraints/func.sdc constraints/layout.sdc > $(RESULTS)/1_2_yosys.sdc
	rm -f $@
	$(ORFS) do-1_synth

# One rule for each step, on its key and the result before it, running the flow's own do- targets.
# The flow's copies under the stage names (2_floorplan, 3_place, 4_cts, 5_route) and the GDS are made
# along with the last step of a stage.
define orfs_step
$(RESULTS)/$(1).odb: $(KEYS)/$(1).key | $(RESULTS)/$(2).odb
	rm -f $$@
	$$(ORFS) $(3) || { rm -f $$@; exit 1; }
endef

$(eval $(call orfs_step,2_1_floorplan,1_synth,do-2_1_floorplan))
$(eval $(call orfs_step,2_2_floorplan_macro,2_1_floorplan,do-2_2_floorplan_macro))
$(eval $(call orfs_step,2_3_floorplan_tapcell,2_2_floorplan_macro,do-2_3_floorplan_tapcell))
$(eval $(call orfs_step,2_4_floorplan_pdn,2_3_floorplan_tapcell,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call orfs_step,3_1_place_gp_skip_io,2_4_floorplan_pdn,do-3_1_place_gp_skip_io))
$(eval $(call orfs_step,3_2_place_iop,3_1_place_gp_skip_io,do-3_2_place_iop))
$(eval $(call orfs_step,3_3_place_gp,3_2_place_iop,do-3_3_place_gp))
$(eval $(call orfs_step,3_4_place_resized,3_3_place_gp,do-3_4_place_resized))
$(eval $(call orfs_step,3_5_place_dp,3_4_place_resized,do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call orfs_step,4_cts,3_5_place_dp,do-4_1_cts do-4_cts))
$(eval $(call orfs_step,5_1_grt,4_cts,do-5_1_grt))
$(eval $(call orfs_step,5_3_fillcell,5_1_grt,do-5_2_route do-5_3_fillcell))

# Timing ECO on the routed database (flow/eco.tcl), run through the flow's own environment. It writes
# 5_4_eco.odb, which goes on as the routed result, and its endpoint record in reports/5_4_eco.rpt.
$(RESULTS)/5_route.odb: $(KEYS)/5_route.key | $(RESULTS)/5_3_fillcell.odb
	rm -f $@ $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null || { rm -f $@; exit 1; }
	test -f $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $@
	$(ORFS) do-5_route.sdc
$(eval $(call orfs_step,6_final,5_route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

$(PLACED_DEF): $(RESULTS)/3_5_place_dp.odb
	test -f $@

# Final layout, as the sign-off configuration names it
$(FINAL_DEF) $(FINAL_GDS) &: $(RESULTS)/6_final.odb
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)

# Hand-off views: abstract, Liberty at SS and FF, netlist, parasitics and constraints. Each corner's
# Liberty is written in a session of its own, from the constraints without their driving cells, so
# that neither the other corner nor the port driver shows in its arcs.
VIEWS := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib \
	$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).sdc

$(VIEWS_DIR)/views.key: $(KEYS)/views.key $(RESULTS)/6_final.odb
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS_DIR)/views.sdc
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef
	for corner in SS FF; do \
	  VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SPEF=$(RESULTS)/6_final.spef VIEWS_SDC=$(VIEWS_DIR)/views.sdc \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(KEYS)/views.key $@

$(VIEWS): $(VIEWS_DIR)/views.key

# Layout picture for the README
doc/layout.png: $(KEYS)/picture.key $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit flow/layout_picture.tcl > $(BUILD_DIR)/logs/layout_picture.log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/logs/layout_picture.log; exit 1; }

# Scan enable tree of the final layout at SS and FF, timed with the capture constraints on the flow's
# parasitics
.PHONY: scan-enable-report
scan-enable-report: $(RESULTS)/6_final.odb
	for corner in SS FF; do \
	  TREE_CORNER=$$corner TREE_ODB=$(RESULTS)/6_final.odb TREE_SPEF=$(RESULTS)/6_final.spef \
	  TREE_SDC=$(abspath constraints/capture.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit scripts/scan_enable_tree.tcl > $(BUILD_DIR)/reports/scan_enable_$$corner.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/reports/scan_enable_$$corner.log; exit 1; }; \
	  grep "^tree:" $(BUILD_DIR)/reports/scan_enable_$$corner.log; \
	done

# Worst setup slack at SS into and out of each macro, on the final layout and its parasitics
.PHONY: macro-slack
macro-slack: $(RESULTS)/6_final.odb
	MACRO_ODB=$(RESULTS)/6_final.odb MACRO_SPEF=$(RESULTS)/6_final.spef MACRO_SDC=$(abspath constraints/func.sdc) \
	MACRO_REPORT=$(BUILD_DIR)/reports/macro_slack.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(NUM_CORES) -exit scripts/macro_slack.tcl > $(BUILD_DIR)/reports/macro_slack.log 2>&1 \
	|| { tail -5 $(BUILD_DIR)/reports/macro_slack.log; exit 1; }
	cat $(BUILD_DIR)/reports/macro_slack.txt

# Supply feed points for the sign-off drop analysis, from the M7 straps of the final layout
FEED_POINTS := signoff/honeyguide_dpd.feeds.toml
$(FEED_POINTS): $(FINAL_DEF) scripts/feed_points.py
	$(PYTHON) scripts/feed_points.py $(FINAL_DEF) --def-name $(patsubst $(CURDIR)/%,%,$(FINAL_DEF)) -o $@

.PHONY: synth floorplan place cts grt route final views flow-ci

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/2_4_floorplan_pdn.odb
place: $(RESULTS)/3_5_place_dp.odb $(PLACED_DEF)
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL_DEF) $(FINAL_GDS) $(FEED_POINTS)
views: $(VIEWS) doc/layout.png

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
	CI_ODB=$< CI_SDC=$(abspath constraints/capture.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/ci_checks.tcl > $(CI_DIR)/capture.log 2>&1; \
	status=$$?; grep -E "^(CHECK|FAIL)" $(CI_DIR)/capture.log; test $$status -eq 0
	! grep -H "not found" $(CI_DIR)/func.log $(CI_DIR)/shift.log $(CI_DIR)/capture.log
	$(PYTHON) scripts/check_floorplan.py --def $(CI_DIR)/global_place.def --config flow/config.mk

# Cells and registers of each unit, from a run that keeps the module borders
UNITS_DIR := $(BUILD_DIR)/units
.PHONY: unit-cells
unit-cells:
	mkdir -p $(UNITS_DIR)
	RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath constraints/func.sdc) SYNTH_DIR=$(UNITS_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) LANES=$(LANES) NUM_CORES=$(NUM_CORES) KEEP_UNITS=1 \
	$(GATESYN) tools/synth.tcl > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(UNITS_DIR)/honeyguide_dpd.v --expand u_rls_update_engine | tee $(UNITS_DIR)/units.txt
