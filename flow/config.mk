# Honeyguide-DPD on ASAP7

export DESIGN_NAME = honeyguide_dpd
export DESIGN_NICKNAME = honeyguide_dpd
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Libraries
# LVT comes first, so it gives the flip-flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Floorplan
# Fixed outline, derived in doc/flow.rst from the frozen netlist at 54 % and 1.4 to 1. The die keeps
# release 2.0's size; since release 3.0 the core reaches the north edge, which has no pins (doc/flow.rst,
# Outline).
export CORE_UTILIZATION_TARGET = 54
export CORE_ASPECT_WIDE = 1.4
export CORE_WIDTH_UM = 208.224
export CORE_HEIGHT_UM = 151.200
export CORE_MARGIN_UM = 2.16
export CORE_MARGIN_NORTH_UM = 0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_HALO_UM = 1.08
export MACRO_ROWS_HALO_X = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_UM)
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export HOLD_BUFFERS_PER_PIN = 5
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
# Spare cells after the taps, on a grid whose pitch and reach are derived in doc/flow.rst
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH_UM = 18.929 14.904
export SPARE_REACH_UM = 20
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_feed.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export SCAN_CHAINS_CORE = 11
# The scan enable gets a tree of its own after global placement: groups of sinks by place, and a buffer
# at each group's centre, level by level up to the port buffer. A level's fanout and cell are the
# entries at its index, leaves first; the upper levels drive few loads because their wires are long.
export SCAN_ENABLE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export SCAN_ENABLE_FANOUT = 16 16 4 4
export SCAN_ENABLE_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PLACE_DENSITY_LB_ADDON = 0.10
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_def.tcl

# Clock tree
# The tree step only builds the tree. Its hooks keep the SRAM clock pins off it and give each SRAM a
# leaf of the register tree after, read the constraints again against the built tree and repair setup
# and hold.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder picks its cells from the timing that it sees. Once the flow's SDC timed the test
# paths, it took RVT buffers, and the core tree's latency went from 206-226 ps to 315-329 ps, which
# left the transmit input registers 51 ps ahead of the mean arrival. The list keeps it on the SLVT
# buffers that it chose for release 2.0.
export CTS_BUF_LIST = BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
	BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Setup is repaired to 20 ps and hold to 12 ps (the SDC is in ps), so that the sign-off margins do not
# rest on one placement: routing and extraction take a few ps of each back, and a small change of any
# input moves placed paths by up to 20 ps or so at the 90th percentile (runs/placement-spread.rst).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 12

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Threads
export NUM_CORES = 4
