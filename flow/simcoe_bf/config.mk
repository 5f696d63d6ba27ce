export DESIGN_NAME = simcoe_bf
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/simcoe_bf
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include $(PROJECT_ROOT)/flow/common/synth.mk

# LANE ABSTRACT
LANE_ABSTRACT ?= $(PROJECT_ROOT)/build/bf_lane/abstract
LANE_LEF ?= $(LANE_ABSTRACT)/bf_lane.lef
LANE_SLOW_LIB ?= $(LANE_ABSTRACT)/bf_lane_slow.lib
LANE_FAST_LIB ?= $(LANE_ABSTRACT)/bf_lane_fast.lib
# The lane's netlist gives the length of its scan chain.
export LANE_NETLIST ?= $(LANE_ABSTRACT)/../results/1_synth.v

# SYNTHESIS
# The lanes are black boxes here, read from the lane's Liberty, so their RTL is left out.
LANE_RTL := rtl/bf_lane.sv rtl/bf_lane_trig.sv
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(LANE_RTL),$(shell sed -e 's/\#.*//' -e 's/\/\/.*//' $(PROJECT_ROOT)/rtl/files.f)))
export VERILOG_TOP_PARAMS = N_LANES 3
# The inferred clock gates take their test enable from the core side of the test_mode pad.
export SYNTH_TEST_MODE_NET = test_mode_in
# env_out's registers hang straight on the env_out branch. Its inferred gates spread that
# branch's insertion delay over 2.2 ns (scripts/clock_report.tcl), and the envelope's one-cycle
# adders missed by 0.65 ns with the skew. The branch is closed by its root gate in idle.
export SYNTH_CLOCK_GATE_EXCLUDE = u_env.*
export SDC_FILE = $(TOP_FLOW)/func.sdc
# Mode flow of func.sdc leaves test_mode and scan_en free (see there).
export SIMCOE_BF_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 7518
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(LANE_SLOW_LIB)
export SYNTH_HIER_SEPARATOR = .
# A buffer between a pad cell and its port would leave the port without its pad.
export SYNTH_INSBUF = 0

# CORNERS
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(LANE_FAST_LIB)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(LANE_LEF)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# FLOORPLAN
# The ring takes about 355 um a side: 70 seal-ring offset, 70 bond pad, 180 pad cell, 35 core
# ring. The core corner sits on the site (0.48 um) and row (3.78 um) grid nearest 355 um, and
# CORE_SIDE is a whole number of 30.24 um steps, so the core holds whole rows and sites.
# Cells count as every standard cell of both levels' synthesized netlists, with scan flops,
# clock gates and the synthesized buffers and ties, as make utilization reads them from the
# floorplan databases: 472,800 um2 at the top and 3 x 86,100 um2 in the lanes. With 724,900 um2
# of SRAM, 52% needs 2.800 mm2, a 1,673 um square, so the core is 55 steps (1,663.20 um), which
# starts at 52.6%. Three lanes of 279.72 um, the north rows with their channel and a 250 um
# south band take about 1,510 um of its height.
export CORE_SIDE ?= 1663.20
DIE_SIDE := $(shell awk 'BEGIN { printf "%.2f", $(CORE_SIDE) + 710.4 }')
CORE_END_X := $(shell awk 'BEGIN { printf "%.2f", $(CORE_SIDE) + 355.2 }')
CORE_END_Y := $(shell awk 'BEGIN { printf "%.2f", $(CORE_SIDE) + 355.32 }')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = 355.2 355.32 $(CORE_END_X) $(CORE_END_Y)
export FOOTPRINT_TCL = $(TOP_FLOW)/pad_ring.tcl
# Each bond pad stands off its pad cell by the kit's recommended pad metal exit (Pad.fR).
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/pad_exits.tcl
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export DONT_BUFFER_PORTS = 1
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/lane_names.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/metal5_straps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place_setup.tcl
# Chains are stitched from the global placement, and spares go in after it.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The kit's Liberty limits every net to a fanout of 8, clock nets included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Every branch below a root gate holds a dozen inferred gates, and without level balancing the
# env_out branch spread over 2.2 ns (scripts/clock_report.tcl). CTS_ARGS replaces the settings
# above, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -balance_levels
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Repair waits until the port budgets have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SIMCOE_BF_SDC = $(TOP_FLOW)/func.sdc
export SIMCOE_BF_SHIFT_SDC = $(TOP_FLOW)/shift.sdc

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/groute_setup.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/decap.tcl
# In route run 3 the router reached one violation at iteration 18 and then spent three minutes
# an iteration on it (a Metal2 short to a VSS via in the hub). The route stops at iteration 20,
# and the ECO stage, which routes again, takes up what is left.
export DETAILED_ROUTE_END_ITERATION = 20
# The kit's decap cells are left out of the fill (see decap.tcl).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINISH
# The merged GDS takes the routed lane's layout for its abstract.
export ADDITIONAL_GDS += $(LANE_ABSTRACT)/../results/6_final.gds
# Metal and active fill are drawn on the chip GDS with the seal ring, after the merge.
export USE_FILL = 0
