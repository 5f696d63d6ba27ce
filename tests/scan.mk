# SCAN SHIFT
SCAN_TOP ?= build/simcoe_bf/results/6_final.v
SCAN_LANE ?= build/bf_lane/results/6_final.v
SCAN_WORK := build/checks/scan_shift

.PHONY: scan-shift scan-shift-lane scan-shift-bad

scan-shift: ## scan shift through the four chip chains, pad to pad
	tests/scan_shift.sh --top $(SCAN_TOP) --lane $(SCAN_LANE)

scan-shift-lane: ## scan shift through the lane chain alone
	tests/scan_shift.sh --lane-only --lane $(SCAN_LANE)

# The check must fail when two lane flops trade scan inputs, which closes a
# loop and drops flops from the chain of every lane.
scan-shift-bad: ## the scan shift check fails on a lane with two scan inputs swapped
	mkdir -p $(SCAN_WORK)/bad_lane
	grep -nE '\.SCD\((net[0-9]+|_[0-9]+_)\)' $(SCAN_LANE) | sed -n '1p;$$p' \
	  | sed -E 's/^([0-9]+):.*\.SCD\(([^)]*)\).*/\1 \2/' > $(SCAN_WORK)/bad_lane/swap.txt
	test $$(wc -l < $(SCAN_WORK)/bad_lane/swap.txt) -eq 2
	read first first_net second second_net <<< "$$(tr '\n' ' ' < $(SCAN_WORK)/bad_lane/swap.txt)"; \
	  sed -e "$${first}s/\.SCD($${first_net})/.SCD($${second_net})/" \
	      -e "$${second}s/\.SCD($${second_net})/.SCD($${first_net})/" \
	      $(SCAN_LANE) > $(SCAN_WORK)/bad_lane/bf_lane.v
	test $$(diff $(SCAN_LANE) $(SCAN_WORK)/bad_lane/bf_lane.v | grep -c '^<') -eq 2
	! tests/scan_shift.sh --name bad --top $(SCAN_TOP) --lane $(SCAN_WORK)/bad_lane/bf_lane.v \
	  > $(SCAN_WORK)/bad.log
	cat $(SCAN_WORK)/bad.log
	grep -q "^scan_shift: chain 0 length [0-9]* PASS" $(SCAN_WORK)/bad.log
	grep -qE "^scan_shift: FAIL .*(chain [123]|chains hold [0-9]+ flops against)" $(SCAN_WORK)/bad.log
