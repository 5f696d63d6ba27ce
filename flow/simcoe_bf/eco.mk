# ECO ON THE ROUTED CHIP
# The stage writes results/6_1_fill.odb and .sdc, which the final report and the GDS merge read
# in place of the ORFS fill step. A failed run leaves neither behind. The second round starts
# from the first round's routed and extracted result and takes up what the first left, and the
# third from the second's (ECO run 9 left one hold miss of 7 ps and one SRAM pin 5 ps over slew
# after two, each on a net that the second round had changed). The fourth makes no clock edit,
# so that hold is repaired against the routed clock nets (see eco.tcl, CLOCK EDITS).
SIMCOE_BF_ECO_INPUTS = $(addprefix $(SIMCOE_BF_FLOW)/,eco.tcl func.sdc shift.sdc)

.PHONY: simcoe_bf-eco

simcoe_bf-eco: simcoe_bf-route ## simcoe_bf: repair with extracted parasitics and incremental routing
	@$(SIMCOE_BF_STAGE) eco route $(SIMCOE_BF_WORK)/eco.log -- $(SIMCOE_BF_ECO_INPUTS) -- \
	  bash -c 'set -e; rm -f $(SIMCOE_BF_WORK)/results/5_4_eco.* $(SIMCOE_BF_WORK)/results/5_5_eco.* $(SIMCOE_BF_WORK)/results/5_6_eco.* \
	      $(SIMCOE_BF_WORK)/results/5_7_eco.* $(SIMCOE_BF_WORK)/results/6_1_fill.*; \
	    for round in "5_route 5_4_eco eco 1" "5_4_eco 5_5_eco eco2 1" "5_5_eco 5_6_eco eco3 1" "5_6_eco 5_7_eco eco4 0"; do \
	      set -- $$round; \
	      for step in extract repair; do \
	        $(SIMCOE_BF_ORFS) run RUN_SCRIPT=$(abspath $(SIMCOE_BF_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=$$2_$$step \
	          SIMCOE_BF_ECO_STEP=$$step SIMCOE_BF_ECO_FROM=$$1 SIMCOE_BF_ECO_TO=$$2 SIMCOE_BF_ECO_PREFIX=$$3 \
	          SIMCOE_BF_ECO_CLOCK_EDITS=$$4; \
	      done; \
	    done'
