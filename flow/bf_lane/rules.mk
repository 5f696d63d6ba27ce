# BF_LANE PARTITION
# Every stage is stamped with a hash of its inputs' content, chained to the
# stage before, and reruns only when that hash changes.
LANE_BUILD := $(abspath $(BUILD))/bf_lane
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_RESULTS := $(LANE_BUILD)/results
LANE_FLOW := flow/bf_lane
LANE_CONFIG := $(LANE_FLOW)/config.mk
LANE_SDC := $(abspath $(LANE_FLOW)/bf_lane.sdc)
LANE_RTL := rtl/bf_lane.sv rtl/bf_lane_trig.sv
LANE_CORES ?= 8
LANE_STAGE := flow/common/stage.sh $(LANE_STAMPS)
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) WORK_HOME=$(LANE_BUILD) \
  RESULTS_DIR=$(LANE_RESULTS) LOG_DIR=$(LANE_BUILD)/logs \
  REPORTS_DIR=$(LANE_BUILD)/reports OBJECTS_DIR=$(LANE_BUILD)/objects \
  NUM_CORES=$(LANE_CORES) LANE_SDC=$(LANE_SDC)

include $(LANE_FLOW)/fill.mk

.PHONY: bf_lane-synth bf_lane-floorplan bf_lane-place bf_lane-cts bf_lane-route bf_lane-final \
  bf_lane-abstract bf_lane-abstract-place bf_lane-picture bf_lane-final-picture bf_lane-place-timing

bf_lane-synth: ## bf_lane: synthesis
	@$(LANE_STAGE) synth "" $(LANE_BUILD)/synth.log -- \
	  $(LANE_RTL) $(LANE_FLOW)/bf_lane.sdc \
	  $(LANE_CONFIG)@SYNTHESIS $(LANE_CONFIG)@CORNERS \
	  flow/common/synth.mk flow/common/synth.tcl -- \
	  bash -c 'set -e; $(LANE_ORFS) clean_synth do-yosys-canonicalize do-yosys do-1_synth; \
	    cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.v'

bf_lane-floorplan: bf_lane-synth ## bf_lane: floorplan, pins, scan flops, power grid
	@$(LANE_STAGE) floorplan synth $(LANE_BUILD)/floorplan.log -- \
	  $(LANE_CONFIG)@FLOORPLAN $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/tracks.tcl \
	  $(LANE_FLOW)/fastroute.tcl $(LANE_FLOW)/scan_replace.tcl \
	  $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/metal5_straps.tcl -- \
	  $(LANE_ORFS) clean_floorplan do-floorplan

bf_lane-place: bf_lane-floorplan ## bf_lane: scan stitching and placement
	@$(LANE_STAGE) place floorplan $(LANE_BUILD)/place.log -- \
	  $(LANE_CONFIG)@PLACEMENT $(LANE_FLOW)/scan_stitch.tcl -- \
	  $(LANE_ORFS) clean_place do-place

# One session a view, because a Liberty view written with several corners
# loaded takes the slow corner's clock-to-output.
bf_lane-abstract: bf_lane-final ## bf_lane: LEF and slow, fast and typical Liberty of the routed lane
	@$(LANE_STAGE) abstract final $(LANE_BUILD)/abstract.log -- \
	  $(LANE_FLOW)/abstract.tcl -- \
	  bash -c 'set -e; for view in lef slow fast typ; do \
	    LANE_VIEW=$$view LANE_ODB=$(LANE_RESULTS)/6_final.odb LANE_SDC=$(LANE_SDC) \
	    LANE_ABSTRACT_DIR=$(LANE_BUILD)/abstract LANE_SCRATCH=$(LANE_BUILD)/objects \
	    openroad -exit -no_init -no_splash -threads $(LANE_CORES) $(LANE_FLOW)/abstract.tcl; done'

# CI places the top against views of the placed lane, so that it need not route the lane.
bf_lane-abstract-place: bf_lane-place ## bf_lane: LEF and Liberty of the placed lane, for CI
	@$(LANE_STAGE) abstract_place place $(LANE_BUILD)/abstract_place.log -- \
	  $(LANE_FLOW)/abstract.tcl -- \
	  bash -c 'set -e; for view in lef slow fast typ; do \
	    LANE_VIEW=$$view LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_SDC=$(LANE_SDC) \
	    LANE_ABSTRACT_DIR=$(LANE_BUILD)/abstract_place LANE_SCRATCH=$(LANE_BUILD)/objects \
	    openroad -exit -no_init -no_splash -threads $(LANE_CORES) $(LANE_FLOW)/abstract.tcl; done'

bf_lane-cts: bf_lane-place ## bf_lane: clock tree
	@$(LANE_STAGE) cts place $(LANE_BUILD)/cts.log -- \
	  $(LANE_CONFIG)@CLOCK\ TREE $(LANE_FLOW)/post_cts.tcl $(LANE_FLOW)/bf_lane.sdc -- \
	  $(LANE_ORFS) clean_cts do-cts

bf_lane-route: bf_lane-cts ## bf_lane: global and detailed routing, decap and fill cells
	@$(LANE_STAGE) route cts $(LANE_BUILD)/route.log -- \
	  $(LANE_CONFIG)@ROUTING $(LANE_FLOW)/fastroute.tcl $(LANE_FLOW)/global_route.tcl \
	  $(LANE_FLOW)/decap.tcl -- \
	  $(LANE_ORFS) clean_route do-route

bf_lane-final: bf_lane-route ## bf_lane: final database, parasitics and GDS with metal fill
	@$(LANE_STAGE) final route $(LANE_BUILD)/final.log -- \
	  $(LANE_CONFIG)@FINISH $(LANE_FILL_INPUTS) -- \
	  bash -c 'set -e; rm -f $(LANE_RESULTS)/6_*; $(LANE_ORFS) do-finish; $(LANE_ORFS) do-gds; $(LANE_FILL)'

bf_lane-picture: bf_lane-place ## bf_lane: picture of the placed lane
	mkdir -p $(LANE_BUILD)/picture
	echo 'read_db $(LANE_RESULTS)/3_place.odb; write_def $(LANE_BUILD)/picture/3_place.def' | \
	  openroad -exit -no_init -no_splash > $(LANE_BUILD)/picture/write_def.log
	klayout -zz -rd layout=$(LANE_BUILD)/picture/3_place.def \
	  -rd picture=$(LANE_BUILD)/picture/bf_lane_place.png -r $(LANE_FLOW)/picture.py

bf_lane-final-picture: bf_lane-final ## bf_lane: picture of the routed lane
	mkdir -p $(LANE_BUILD)/picture
	klayout -zz -rd layout=$(LANE_RESULTS)/6_final.def \
	  -rd picture=$(LANE_BUILD)/picture/bf_lane_final.png -r $(LANE_FLOW)/picture.py

bf_lane-place-timing: bf_lane-place ## bf_lane: slow-corner timing of the placed lane in func and shift
	for mode in func shift; do \
	  LANE_MODE=$$mode LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_SDC=$(LANE_SDC) \
	  LANE_REPORTS=$(LANE_BUILD)/reports \
	  openroad -exit -no_init -no_splash -threads $(LANE_CORES) $(LANE_FLOW)/place_timing.tcl \
	    > $(LANE_BUILD)/logs/place_timing_$$mode.log || exit 1; \
	  tail -1 $(LANE_BUILD)/logs/place_timing_$$mode.log; \
	done
