# SIMCOE_BF IMPLEMENTATION
# Each stage runs only when the content of its inputs changes. A stage's stamp holds the hash
# of its input files and of the stage before it, so a change anywhere upstream reaches it.
SIMCOE_BF_WORK := $(abspath $(BUILD))/simcoe_bf
SIMCOE_BF_STAMPS := $(SIMCOE_BF_WORK)/stamps
SIMCOE_BF_FLOW := flow/simcoe_bf
SIMCOE_BF_LANE ?= $(BUILD)/bf_lane/abstract
SIMCOE_BF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(SIMCOE_BF_FLOW)/config.mk) WORK_HOME=$(SIMCOE_BF_WORK) \
  RESULTS_DIR=$(SIMCOE_BF_WORK)/results LOG_DIR=$(SIMCOE_BF_WORK)/logs \
  REPORTS_DIR=$(SIMCOE_BF_WORK)/reports OBJECTS_DIR=$(SIMCOE_BF_WORK)/objects \
  LANE_ABSTRACT=$(abspath $(SIMCOE_BF_LANE)) NUM_CORES=$(THREADS)

SIMCOE_BF_CONFIG := $(SIMCOE_BF_FLOW)/config.mk
SIMCOE_BF_STAGE := flow/common/stage.sh $(SIMCOE_BF_STAMPS)

SIMCOE_BF_SYNTH_INPUTS = rtl/files.f \
  $(filter-out rtl/bf_lane.sv rtl/bf_lane_trig.sv,$(shell sed -e 's/\#.*//' -e 's/\/\/.*//' rtl/files.f 2>/dev/null)) \
  flow/common/synth.mk flow/common/synth.tcl \
  $(SIMCOE_BF_CONFIG)@LANE\ ABSTRACT $(SIMCOE_BF_CONFIG)@SYNTHESIS $(SIMCOE_BF_CONFIG)@CORNERS \
  $(SIMCOE_BF_FLOW)/func.sdc $(SIMCOE_BF_FLOW)/scan_replace.tcl \
  $(SIMCOE_BF_LANE)/bf_lane_slow.lib $(SIMCOE_BF_LANE)/bf_lane_fast.lib
SIMCOE_BF_FLOORPLAN_INPUTS = $(SIMCOE_BF_CONFIG)@FLOORPLAN \
  $(addprefix $(SIMCOE_BF_FLOW)/,pad_ring.tcl pad_exits.tcl tracks.tcl fastroute.tcl lane_names.tcl macro_place.tcl tapcell.tcl pdn.tcl metal5_straps.tcl) \
  flow/common/kit_rules.tcl \
  $(SIMCOE_BF_LANE)/bf_lane.lef
SIMCOE_BF_PLACE_INPUTS = $(SIMCOE_BF_CONFIG)@PLACEMENT flow/common/connect_supplies.tcl \
  $(addprefix $(SIMCOE_BF_FLOW)/,place_setup.tcl scan_stitch.tcl spare_cells.tcl) \
  $(dir $(SIMCOE_BF_LANE))results/1_synth.v
SIMCOE_BF_CTS_INPUTS = $(SIMCOE_BF_CONFIG)@CLOCK\ TREE $(SIMCOE_BF_FLOW)/post_cts.tcl \
  $(SIMCOE_BF_FLOW)/shift_hold.tcl $(SIMCOE_BF_FLOW)/shift.sdc
SIMCOE_BF_GROUTE_INPUTS = $(SIMCOE_BF_CONFIG)@GLOBAL\ ROUTE $(SIMCOE_BF_FLOW)/groute_setup.tcl \
  $(SIMCOE_BF_FLOW)/macro_antennas.tcl flow/common/kit_rules.tcl
SIMCOE_BF_ROUTE_INPUTS = $(SIMCOE_BF_CONFIG)@DETAILED\ ROUTE $(SIMCOE_BF_FLOW)/decap.tcl
SIMCOE_BF_FINAL_INPUTS = $(SIMCOE_BF_CONFIG)@FINISH $(SIMCOE_BF_LANE)/../results/6_final.gds

# A section of config.mk counts as an input of its own stage only.
.PHONY: simcoe_bf-synth simcoe_bf-floorplan simcoe_bf-place simcoe_bf-cts simcoe_bf-groute \
  simcoe_bf-route simcoe_bf-final

simcoe_bf-synth: ## simcoe_bf: synthesis with scan flops and clock gates
	@$(SIMCOE_BF_STAGE) synth "" $(SIMCOE_BF_WORK)/synth.log -- $(SIMCOE_BF_SYNTH_INPUTS) -- \
	  bash -c 'set -e; $(SIMCOE_BF_ORFS) clean_synth do-yosys-canonicalize do-yosys do-1_synth; \
	    $(SIMCOE_BF_ORFS) run RUN_SCRIPT=$(abspath $(SIMCOE_BF_FLOW)/scan_replace.tcl); \
	    cp $(SIMCOE_BF_WORK)/results/1_2_yosys.v $(SIMCOE_BF_WORK)/results/1_synth.v'

simcoe_bf-floorplan: simcoe_bf-synth ## simcoe_bf: pad ring, macros, power grid
	@$(SIMCOE_BF_STAGE) floorplan synth $(SIMCOE_BF_WORK)/floorplan.log -- $(SIMCOE_BF_FLOORPLAN_INPUTS) -- \
	  $(SIMCOE_BF_ORFS) do-floorplan

simcoe_bf-place: simcoe_bf-floorplan ## simcoe_bf: root gates, placement, scan chains, spares
	@$(SIMCOE_BF_STAGE) place floorplan $(SIMCOE_BF_WORK)/place.log -- $(SIMCOE_BF_PLACE_INPUTS) -- \
	  $(SIMCOE_BF_ORFS) do-place

simcoe_bf-cts: simcoe_bf-place ## simcoe_bf: clock tree and repair against the built tree
	@$(SIMCOE_BF_STAGE) cts place $(SIMCOE_BF_WORK)/cts.log -- $(SIMCOE_BF_CTS_INPUTS) -- \
	  bash -c 'set -e; $(SIMCOE_BF_ORFS) do-cts; \
	    $(SIMCOE_BF_ORFS) run RUN_SCRIPT=$(abspath $(SIMCOE_BF_FLOW)/shift_hold.tcl)' 

simcoe_bf-groute: simcoe_bf-cts ## simcoe_bf: lane and SRAM antenna diodes and global route
	@$(SIMCOE_BF_STAGE) groute cts $(SIMCOE_BF_WORK)/groute.log -- $(SIMCOE_BF_GROUTE_INPUTS) -- \
	  $(SIMCOE_BF_ORFS) do-5_1_grt

simcoe_bf-route: simcoe_bf-groute ## simcoe_bf: decap, detailed route and fill cells
	@$(SIMCOE_BF_STAGE) route groute $(SIMCOE_BF_WORK)/route.log -- $(SIMCOE_BF_ROUTE_INPUTS) -- \
	  $(SIMCOE_BF_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage writes results/6_1_fill.odb and .sdc, so the flow's own fill step is left out.
simcoe_bf-final: simcoe_bf-eco ## simcoe_bf: final database, parasitics and merged GDS
	@$(SIMCOE_BF_STAGE) final eco $(SIMCOE_BF_WORK)/final.log -- $(SIMCOE_BF_FINAL_INPUTS) -- \
	  bash -c 'set -e; rm -f $(SIMCOE_BF_WORK)/results/6_final.* $(SIMCOE_BF_WORK)/results/6_1_merged.gds; \
	    $(SIMCOE_BF_ORFS) do-6_final.sdc do-6_report; $(SIMCOE_BF_ORFS) do-gds'

# PLACED TIMING AND PICTURE
.PHONY: simcoe_bf-place-timing simcoe_bf-timing simcoe_bf-picture
simcoe_bf-place-timing: simcoe_bf-place ## simcoe_bf: placed timing in func, shift and capture
	$(MAKE) --no-print-directory simcoe_bf-timing TIMING_STAGE=3_place

# The stage's database is read as it stands, without rebuilding it.
TIMING_STAGE ?= 4_cts
simcoe_bf-timing: ## simcoe_bf: timing of the database TIMING_STAGE (3_place, 4_cts, 5_1_grt, ...) in every mode
	for mode in func shift capture; do \
	  $(SIMCOE_BF_ORFS) run RUN_SCRIPT=$(abspath $(SIMCOE_BF_FLOW)/place_timing.tcl) \
	    SIMCOE_BF_TIMING_MODE=$$mode SIMCOE_BF_TIMING_SDC=$(abspath $(SIMCOE_BF_FLOW))/$$mode.sdc \
	    SIMCOE_BF_TIMING_STAGE=$(TIMING_STAGE) \
	    > $(SIMCOE_BF_WORK)/timing_$(TIMING_STAGE)_$$mode.log 2>&1 || exit 1; \
	  grep -E '^(mode|worst slack|tns|Design area|channel)' $(SIMCOE_BF_WORK)/timing_$(TIMING_STAGE)_$$mode.log; \
	done

simcoe_bf-picture: simcoe_bf-place
	mkdir -p $(SIMCOE_BF_WORK)/picture
	echo 'read_db $(SIMCOE_BF_WORK)/results/3_place.odb; write_def $(SIMCOE_BF_WORK)/picture/3_place.def' | \
	  openroad -exit -no_init -no_splash > $(SIMCOE_BF_WORK)/picture/write_def.log
	klayout -zz -rd layout=$(SIMCOE_BF_WORK)/picture/3_place.def -rd lane_lef=$(abspath $(SIMCOE_BF_LANE))/bf_lane.lef \
	  -rd picture=$(SIMCOE_BF_WORK)/picture/simcoe_bf_place.png -r $(SIMCOE_BF_FLOW)/picture.py

place: simcoe_bf-place
