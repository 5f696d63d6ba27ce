# SCAN ENABLE IN OPERATION
SCAN_EN_TOP ?= build/simcoe_bf/results/6_final.v
SCAN_EN_LANE ?= build/bf_lane/results/6_final.v
SCAN_EN ?= 1
SCAN_EN_NAME ?= chip

.PHONY: scan-en-func scan-en-func-eco

scan-en-func: ## functional run of the chip netlist with scan_en high: register read-back and lines against the model
	tests/scan_en_func.sh --name $(SCAN_EN_NAME) --top $(SCAN_EN_TOP) --lane $(SCAN_EN_LANE) --scan-en $(SCAN_EN)

scan-en-func-eco: ## the same run on the mask ECO's routed netlist
	tests/scan_en_func.sh --name eco --top $(ECO_RESULTS)/6_final.v --lane $(SCAN_EN_LANE) --scan-en $(SCAN_EN)
