# FAILED-ELEMENT MASK ECO
# The frozen chip's routed database is the start, so the frozen stages are not rebuilt here.
SIMCOE_BF_ECO_WORK := $(abspath $(BUILD))/simcoe_bf_eco
SIMCOE_BF_ECO_STAMPS := $(SIMCOE_BF_ECO_WORK)/stamps
SIMCOE_BF_ECO_STAGE := flow/common/stage.sh $(SIMCOE_BF_ECO_STAMPS)
SIMCOE_BF_ECO_START ?= $(BUILD)/simcoe_bf/results/6_final.odb
SIMCOE_BF_ECO_SRC = $(abspath $(ECO_WORK))/src
SIMCOE_BF_ECO_RTL = $(filter-out rtl/bf_lane.sv rtl/bf_lane_trig.sv, \
  $(shell sed -e 's/\#.*//' -e 's/\/\/.*//' $(SIMCOE_BF_ECO_SRC)/rtl/files.f))

SIMCOE_BF_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/simcoe_bf/config.mk) LANE_ABSTRACT=$(abspath $(SIMCOE_BF_LANE)) \
  NUM_CORES=$(THREADS)

.PHONY: simcoe_bf_eco-synth simcoe_bf_eco-layout simcoe_bf_eco-final

# SYNTHESIS
# The patched RTL goes through the frozen design's own synthesis. Scan replacement is left out,
# because the layout script reads only the netlist.
SIMCOE_BF_ECO_SYNTH = $(SIMCOE_BF_ECO_WORK)/synth
SIMCOE_BF_ECO_SYNTH_ORFS = $(SIMCOE_BF_ECO_ORFS) WORK_HOME=$(SIMCOE_BF_ECO_SYNTH) \
  RESULTS_DIR=$(SIMCOE_BF_ECO_SYNTH)/results LOG_DIR=$(SIMCOE_BF_ECO_SYNTH)/logs \
  REPORTS_DIR=$(SIMCOE_BF_ECO_SYNTH)/reports OBJECTS_DIR=$(SIMCOE_BF_ECO_SYNTH)/objects \
  VERILOG_FILES="$(addprefix $(SIMCOE_BF_ECO_SRC)/,$(SIMCOE_BF_ECO_RTL))"

simcoe_bf_eco-synth: eco-source ## simcoe_bf ECO: synthesis of the patched RTL
	@$(SIMCOE_BF_ECO_STAGE) synth "" $(SIMCOE_BF_ECO_WORK)/synth.log -- \
	  $(addprefix $(SIMCOE_BF_ECO_SRC)/,$(SIMCOE_BF_ECO_RTL)) flow/common/synth.mk flow/common/synth.tcl \
	  flow/simcoe_bf/config.mk@LANE\ ABSTRACT flow/simcoe_bf/config.mk@SYNTHESIS flow/simcoe_bf/config.mk@CORNERS \
	  flow/simcoe_bf/func.sdc $(SIMCOE_BF_LANE)/bf_lane_slow.lib $(SIMCOE_BF_LANE)/bf_lane_fast.lib -- \
	  bash -c 'set -e; $(SIMCOE_BF_ECO_SYNTH_ORFS) clean_synth do-yosys-canonicalize do-yosys do-1_synth; \
	    cp $(SIMCOE_BF_ECO_SYNTH)/results/1_2_yosys.v $(SIMCOE_BF_ECO_SYNTH)/results/1_synth.v'

# LAYOUT
# The change goes into a copy of the frozen routed database. SIMCOE_BF_ECO_START,
# SIMCOE_BF_ECO_NETLIST and SIMCOE_BF_ECO_LAYOUT point a trial run at another database,
# netlist and folder.
SIMCOE_BF_ECO_LAYOUT ?= $(SIMCOE_BF_ECO_WORK)
SIMCOE_BF_ECO_NETLIST ?= $(SIMCOE_BF_ECO_SYNTH)/results/1_synth.v
SIMCOE_BF_ECO_LAYOUT_ORFS = $(SIMCOE_BF_ECO_ORFS) WORK_HOME=$(abspath $(SIMCOE_BF_ECO_LAYOUT)) \
  RESULTS_DIR=$(abspath $(SIMCOE_BF_ECO_LAYOUT))/results LOG_DIR=$(abspath $(SIMCOE_BF_ECO_LAYOUT))/logs \
  REPORTS_DIR=$(abspath $(SIMCOE_BF_ECO_LAYOUT))/reports OBJECTS_DIR=$(abspath $(SIMCOE_BF_ECO_LAYOUT))/objects
SIMCOE_BF_ECO_LAYOUT_INPUTS = flow/simcoe_bf/mask_eco.tcl flow/simcoe_bf/func.sdc flow/simcoe_bf/shift.sdc \
  $(SIMCOE_BF_ECO_NETLIST) $(SIMCOE_BF_ECO_START)

# The start is extracted in a step of its own (see the script). A run that fails before its
# route is written leaves no result behind, only its databases in objects/mask_eco.
simcoe_bf_eco-layout: simcoe_bf_eco-synth ## simcoe_bf ECO: the mask cells, scan, repair and incremental route on the routed chip
	@test -f $(SIMCOE_BF_ECO_START) || { echo "simcoe_bf_eco-layout: FAIL, no routed database $(SIMCOE_BF_ECO_START)"; exit 1; }
	@flow/common/stage.sh $(abspath $(SIMCOE_BF_ECO_LAYOUT))/stamps layout "" \
	  $(abspath $(SIMCOE_BF_ECO_LAYOUT))/layout.log -- $(SIMCOE_BF_ECO_LAYOUT_INPUTS) -- \
	  bash -c 'set -e; rm -rf $(abspath $(SIMCOE_BF_ECO_LAYOUT))/results/6_* $(abspath $(SIMCOE_BF_ECO_LAYOUT))/objects/mask_eco; \
	    for step in before change; do \
	      $(SIMCOE_BF_ECO_LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/simcoe_bf/mask_eco.tcl) RUN_LOG_NAME_STEM=mask_eco_$$step \
	        SIMCOE_BF_ECO_STEP=$$step SIMCOE_BF_ECO_START=$(abspath $(SIMCOE_BF_ECO_START)) \
	        SIMCOE_BF_ECO_NETLIST=$(abspath $(SIMCOE_BF_ECO_NETLIST)); \
	    done' \
	  || { echo "simcoe_bf_eco-layout: FAIL, see $(abspath $(SIMCOE_BF_ECO_LAYOUT))/layout.log"; exit 1; }

# FINAL REPORT AND GDS
# The flow's final report reads results/6_1_fill and writes 6_final with its DEF, netlist and
# SPEF, and the merge takes the routed lane's layout as the frozen chip does. The chip GDS then
# gets the seal ring and fill of the frozen chip. Sign-off runs on signoff/simcoe_bf_eco.toml.
SIMCOE_BF_ECO_FINAL_INPUTS = flow/simcoe_bf/config.mk@FINISH flow/simcoe_bf/chip_gds.sh flow/simcoe_bf/chip_fill.py \
  $(SIMCOE_BF_LANE)/../results/6_final.gds
SIMCOE_BF_ECO_RESULTS = $(abspath $(SIMCOE_BF_ECO_LAYOUT))/results

simcoe_bf_eco-final: simcoe_bf_eco-layout ## simcoe_bf ECO: final report, merged GDS, and seal ring and fill
	@flow/common/stage.sh $(abspath $(SIMCOE_BF_ECO_LAYOUT))/stamps final layout \
	  $(abspath $(SIMCOE_BF_ECO_LAYOUT))/final.log -- $(SIMCOE_BF_ECO_FINAL_INPUTS) -- \
	  bash -c 'set -eo pipefail; rm -f $(SIMCOE_BF_ECO_RESULTS)/6_final.def $(SIMCOE_BF_ECO_RESULTS)/6_final.v \
	    $(SIMCOE_BF_ECO_RESULTS)/6_final.spef $(SIMCOE_BF_ECO_RESULTS)/6_final.gds $(SIMCOE_BF_ECO_RESULTS)/6_1_merged.gds \
	    $(SIMCOE_BF_ECO_RESULTS)/7_chip.gds; \
	    $(SIMCOE_BF_ECO_LAYOUT_ORFS) do-6_report; $(SIMCOE_BF_ECO_LAYOUT_ORFS) do-gds; \
	    mkdir -p $(abspath $(SIMCOE_BF_ECO_LAYOUT))/chip_gds; \
	    CHIP_FILL_KEEP_OUT=bf_lane CHIP_GDS_THREADS=$(THREADS) flow/simcoe_bf/chip_gds.sh \
	      $(SIMCOE_BF_ECO_RESULTS)/6_final.gds $(SIMCOE_BF_ECO_RESULTS)/7_chip.gds $(abspath $(SIMCOE_BF_ECO_LAYOUT))/chip_gds' \
	  || { echo "simcoe_bf_eco-final: FAIL, see $(abspath $(SIMCOE_BF_ECO_LAYOUT))/final.log"; exit 1; }
	@grep "^chip_gds:" $(abspath $(SIMCOE_BF_ECO_LAYOUT))/final.log | tail -3
