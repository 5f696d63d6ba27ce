# WELL RULES OF THE CHIP LAYOUT
WELLS_GDS ?= build/simcoe_bf/results/7_chip.gds
WELLS_WORK ?= build/checks/wells

.PHONY: drc-wells drc-wells-bad

drc-wells: ## the kit deck's NWell and nBuLay rules on the chip GDS with the SRAMs' own layout
	scripts/check_wells.sh $(WELLS_GDS) simcoe_bf $(WELLS_WORK)/chip

# The check must fail on two NWell regions 1.0 um apart, on a GDS that is not there and on one
# whose top cell is misnamed.
drc-wells-bad: ## the well check fails on a planted NWell gap, a missing GDS and a wrong top cell
	mkdir -p $(WELLS_WORK)
	$(PYTHON_EXE) scripts/wells_bad.py $(WELLS_WORK)/nwell_gap.gds wells_bad
	! scripts/check_wells.sh $(WELLS_WORK)/nwell_gap.gds wells_bad $(WELLS_WORK)/gap > $(WELLS_WORK)/bad_gap.log
	grep -q "^check_wells: FAIL [0-9]* well markers in .*NW.b1 1" $(WELLS_WORK)/bad_gap.log
	! scripts/check_wells.sh $(WELLS_WORK)/absent.gds simcoe_bf $(WELLS_WORK)/absent > $(WELLS_WORK)/bad_absent.log
	grep -q "^check_wells: FAIL missing " $(WELLS_WORK)/bad_absent.log
	! scripts/check_wells.sh $(WELLS_WORK)/nwell_gap.gds other_top $(WELLS_WORK)/top > $(WELLS_WORK)/bad_top.log
	grep -q "^check_wells: FAIL " $(WELLS_WORK)/bad_top.log
	cat $(WELLS_WORK)/bad_gap.log $(WELLS_WORK)/bad_absent.log $(WELLS_WORK)/bad_top.log
