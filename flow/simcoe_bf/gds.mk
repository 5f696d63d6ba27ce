# CHIP GDS
# The hand-off layout is the routed chip with the kit's seal ring and our own fill, and it is
# written only when the kit's density, fill and seal ring rules find nothing.
CHIP_GDS_WORK := $(BUILD)/simcoe_bf/chip_gds
CHIP_GDS_TEST := $(BUILD)/checks/chip_gds/test

.PHONY: simcoe_bf-chip-gds chip-gds-test

# The lanes bring their own metal fill, so the chip's fill keeps out of their outlines.
simcoe_bf-chip-gds: simcoe_bf-final ## simcoe_bf: seal ring and fill into results/7_chip.gds, with the kit's density rules
	mkdir -p $(CHIP_GDS_WORK)
	set -o pipefail; CHIP_FILL_KEEP_OUT=bf_lane flow/simcoe_bf/chip_gds.sh $(BUILD)/simcoe_bf/results/6_final.gds \
	  $(BUILD)/simcoe_bf/results/7_chip.gds $(CHIP_GDS_WORK) 2>&1 | tee $(CHIP_GDS_WORK)/chip_gds.log

# The routed lane is placed in a die with 150 um to spare on every side. That die without its
# fill must then fail the global Metal2 density.
chip-gds-test: ## seal ring and fill on the routed lane in a small die, which fails without its fill
	mkdir -p $(CHIP_GDS_TEST)
	set -o pipefail; flow/simcoe_bf/chip_gds.sh $(BUILD)/bf_lane/results/6_final.gds $(CHIP_GDS_TEST)/lane_die.gds \
	  $(CHIP_GDS_TEST)/lane 150 2>&1 | tee $(CHIP_GDS_TEST)/lane.log
	grep -q "^chip_gds: PASS" $(CHIP_GDS_TEST)/lane.log
	! flow/simcoe_bf/chip_gds.sh --check $(CHIP_GDS_TEST)/lane/sealed.gds $(CHIP_GDS_TEST)/bare \
	  > $(CHIP_GDS_TEST)/bare.log 2>&1
	grep -q "^chip_gds: FAIL M2.j 1$$" $(CHIP_GDS_TEST)/bare.log
	cat $(CHIP_GDS_TEST)/bare.log
