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

SIMCOE_BF_SYNTH_INPUTS = rtl/files.f \
  $(filter-out rtl/bf_lane.sv rtl/bf_lane_trig.sv,$(shell sed -e 's/\#.*//' -e 's/\/\/.*//' rtl/files.f 2>/dev/null)) \
  $(wildcard flow/common/*) $(SIMCOE_BF_FLOW)/config.mk $(SIMCOE_BF_FLOW)/func.sdc \
  $(SIMCOE_BF_FLOW)/scan_replace.tcl \
  $(SIMCOE_BF_LANE)/bf_lane_slow.lib $(SIMCOE_BF_LANE)/bf_lane_fast.lib
SIMCOE_BF_FLOORPLAN_INPUTS = $(addprefix $(SIMCOE_BF_FLOW)/,pad_ring.tcl tracks.tcl fastroute.tcl \
  lane_names.tcl macro_place.tcl pdn.tcl) $(SIMCOE_BF_LANE)/bf_lane.lef
SIMCOE_BF_PLACE_INPUTS = $(addprefix $(SIMCOE_BF_FLOW)/,place_setup.tcl scan_stitch.tcl spare_cells.tcl) \
  $(dir $(SIMCOE_BF_LANE))results/1_synth.v
SIMCOE_BF_GROUTE_INPUTS = $(SIMCOE_BF_FLOW)/groute_setup.tcl

# $(1) stage, $(2) stage before it, $(3) inputs, $(4) ORFS steps in order, $(5) a last command
define simcoe_bf_stage
.PHONY: simcoe_bf-$(1)
simcoe_bf-$(1): $(if $(2),simcoe_bf-$(2))
	@mkdir -p $(SIMCOE_BF_STAMPS)
	@set -o pipefail; \
	inputs=$$$$(sha256sum $(3) | sha256sum | cut -c1-16) || exit 1; \
	hash=$$$$(echo "$$$$inputs $(if $(2),$$$$(cat $(SIMCOE_BF_STAMPS)/$(2)))" | sha256sum | cut -c1-16); \
	if [ "$$$$hash" = "$$$$(cat $(SIMCOE_BF_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "simcoe_bf-$(1): inputs unchanged ($$$$hash)"; exit 0; \
	fi; \
	rm -f $(SIMCOE_BF_STAMPS)/$(1); \
	echo "simcoe_bf-$(1): running, log in $(SIMCOE_BF_WORK)/$(1).log"; \
	: > $(SIMCOE_BF_WORK)/$(1).log; \
	for step in $(4); do \
	  $(SIMCOE_BF_ORFS) $$$$step >> $(SIMCOE_BF_WORK)/$(1).log 2>&1 || { tail -20 $(SIMCOE_BF_WORK)/$(1).log; exit 1; }; \
	done; \
	$(if $(5),$(5) || exit 1;) \
	echo $$$$hash > $(SIMCOE_BF_STAMPS)/$(1)
endef

SIMCOE_BF_SCAN = $(SIMCOE_BF_ORFS) run RUN_SCRIPT=$(abspath $(SIMCOE_BF_FLOW)/scan_replace.tcl) \
  >> $(SIMCOE_BF_WORK)/synth.log 2>&1 && cp $(SIMCOE_BF_WORK)/results/1_2_yosys.v $(SIMCOE_BF_WORK)/results/1_synth.v

$(eval $(call simcoe_bf_stage,synth,,$(SIMCOE_BF_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(SIMCOE_BF_SCAN)))
$(eval $(call simcoe_bf_stage,floorplan,synth,$(SIMCOE_BF_FLOORPLAN_INPUTS),do-floorplan))
$(eval $(call simcoe_bf_stage,place,floorplan,$(SIMCOE_BF_PLACE_INPUTS),do-place))
$(eval $(call simcoe_bf_stage,cts,place,$(SIMCOE_BF_FLOW)/config.mk,do-cts))
$(eval $(call simcoe_bf_stage,groute,cts,$(SIMCOE_BF_GROUTE_INPUTS),do-grt))

# PLACED TIMING AND PICTURE
.PHONY: simcoe_bf-place-timing simcoe_bf-picture
simcoe_bf-place-timing: simcoe_bf-place
	for mode in func shift capture; do \
	  $(SIMCOE_BF_ORFS) run RUN_SCRIPT=$(abspath $(SIMCOE_BF_FLOW)/place_timing.tcl) \
	    SIMCOE_BF_TIMING_MODE=$$mode SIMCOE_BF_TIMING_SDC=$(abspath $(SIMCOE_BF_FLOW))/$$mode.sdc \
	    > $(SIMCOE_BF_WORK)/place_timing_$$mode.log 2>&1 || exit 1; \
	  grep -E '^(mode|worst slack|tns|Design area|channel)' $(SIMCOE_BF_WORK)/place_timing_$$mode.log; \
	done

simcoe_bf-picture: simcoe_bf-place
	mkdir -p $(SIMCOE_BF_WORK)/picture
	echo 'read_db $(SIMCOE_BF_WORK)/results/3_place.odb; write_def $(SIMCOE_BF_WORK)/picture/3_place.def' | \
	  openroad -exit -no_init -no_splash > $(SIMCOE_BF_WORK)/picture/write_def.log
	klayout -zz -rd layout=$(SIMCOE_BF_WORK)/picture/3_place.def -rd lane_lef=$(abspath $(SIMCOE_BF_LANE))/bf_lane.lef \
	  -rd picture=$(SIMCOE_BF_WORK)/picture/simcoe_bf_place.png -r $(SIMCOE_BF_FLOW)/picture.py

place: simcoe_bf-place
