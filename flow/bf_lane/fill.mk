# LANE FILL
# The lane's hand-off layout, results/6_final.gds, is the stream of do-gds (6_1_merged.gds) with
# metal fill on Metal1 to Metal5. The final stage runs LANE_FILL after do-gds, which writes
# 6_final.gds only when the kit's density and fill rules find nothing on the lane's own layers.
LANE_FILL_THREADS ?= 4
LANE_FILL_TEST ?= $(BUILD)/checks/lane_fill
LANE_FILL_INPUTS = flow/simcoe_bf/chip_fill.py $(LANE_FLOW)/lane_fill.sh
LANE_FILL = LANE_FILL_THREADS=$(LANE_FILL_THREADS) $(LANE_FLOW)/lane_fill.sh \
  $(LANE_RESULTS)/6_1_merged.gds $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/lane_fill

.PHONY: lane-fill-test

# The hand-off layout must pass, and the stream without its fill must fail the global minimum
# of Metal2 to Metal5.
lane-fill-test: bf_lane-final ## the filled lane passes the kit's density and fill rules, the unfilled one fails
	mkdir -p $(LANE_FILL_TEST)
	set -o pipefail; LANE_FILL_THREADS=$(LANE_FILL_THREADS) $(LANE_FLOW)/lane_fill.sh --check \
	  $(LANE_RESULTS)/6_final.gds $(LANE_FILL_TEST)/filled 2>&1 | tee $(LANE_FILL_TEST)/filled.log
	grep -q "^lane_fill: PASS" $(LANE_FILL_TEST)/filled.log
	! LANE_FILL_THREADS=$(LANE_FILL_THREADS) $(LANE_FLOW)/lane_fill.sh --check \
	  $(LANE_RESULTS)/6_1_merged.gds $(LANE_FILL_TEST)/bare > $(LANE_FILL_TEST)/bare.log 2>&1
	for rule in M2.j M3.j M4.j M5.j; do \
	  grep -q "^lane_fill: FAIL $$rule 1$$" $(LANE_FILL_TEST)/bare.log || exit 1; \
	done
	cat $(LANE_FILL_TEST)/bare.log
