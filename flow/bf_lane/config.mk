export DESIGN_NAME = bf_lane
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(PROJECT_ROOT)/flow/bf_lane

include $(PROJECT_ROOT)/flow/common/synth.mk

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/bf_lane.sv \
                       $(PROJECT_ROOT)/rtl/bf_lane_trig.sv
export SDC_FILE = $(LANE_FLOW)/bf_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7518

# The flow times the functional clock with test_mode and scan_en left
# free, so that the shift paths get hold repair in the same runs.
export LANE_MODE = flow

# Map against the slow corner, where the lane is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
# The width is the plan's 570 um, which keeps the hub and the lane column
# east of the bank tower. The synthesized area (86,300 um2 with scan flops)
# is 1.6 times the estimate, so the height grows to 280 um for about 57%
# utilization, and three lanes fill the column.
export DIE_AREA = 0 0 570.24 279.72
export CORE_AREA = 5.28 3.78 564.96 275.94

# Pins are placed by our own script in the floorplan, so the flow's pin
# placer leaves them alone. The pad views that this hook would load are
# not needed here.
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(LANE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LANE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_replace.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/metal5_straps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# CLOCK TREE
# The kit's Liberty limits every net to a fanout of 8, clock nets included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05

# Setup reads worse at global route than after the tree, and repair there is
# slow, so the tree stage repairs to a small margin.
export SETUP_SLACK_MARGIN = 0.05

# Repair waits until the port budgets have been read again against the
# built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(LANE_FLOW)/decap.tcl

# The kit's decap cells are left out of the fill (see decap.tcl).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINISH
# The lane's metal fill is drawn on its GDS by the final stage (flow/bf_lane/fill.mk), not by
# the flow's density fill.
export USE_FILL = 0
