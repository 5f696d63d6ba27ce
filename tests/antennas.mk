# ANTENNA RULES OF THE CHIP LAYOUT
# Sign-off's antenna check reads the routed database by the technology LEF, which does not see
# an SRAM's or a lane's own wire behind its pins. This check reads the chip GDS with the
# macros' own layout, by a strict copy of the kit's antenna deck. It takes about half an hour.
ANTENNAS_WORK ?= build/checks/antennas

.PHONY: antennas-gds antennas-gds-eco antennas-gds-bad

antennas-gds: ## the kit's antenna rules, counted layer by layer, on the chip GDS with the macros' own layout
	scripts/check_antennas_gds.sh build/simcoe_bf/results/7_chip.gds simcoe_bf $(ANTENNAS_WORK)/chip

antennas-gds-eco: ## the same antenna rules on the ECO's chip GDS
	scripts/check_antennas_gds.sh build/simcoe_bf_eco/results/7_chip.gds simcoe_bf $(ANTENNAS_WORK)/eco

# The check must fail on an inverter whose input takes a 300 um Metal1 wire, and pass its twin
# whose wire ends on a diode, and it must fail on a GDS that is not there.
antennas-gds-bad: ## the antenna check fails on an unprotected long wire and on a missing GDS
	mkdir -p $(ANTENNAS_WORK)
	$(PYTHON_EXE) scripts/antennas_bad.py $(ANTENNAS_WORK)/long_wire.gds antennas_bad
	! scripts/check_antennas_gds.sh $(ANTENNAS_WORK)/long_wire.gds antennas_bad $(ANTENNAS_WORK)/long_wire > $(ANTENNAS_WORK)/bad_wire.log
	grep -q "^check_antennas_gds: FAIL 14 antenna markers in .*Ant.b_Metal1 2, " $(ANTENNAS_WORK)/bad_wire.log
	! scripts/check_antennas_gds.sh $(ANTENNAS_WORK)/absent.gds simcoe_bf $(ANTENNAS_WORK)/absent > $(ANTENNAS_WORK)/bad_absent.log
	grep -q "^check_antennas_gds: FAIL missing " $(ANTENNAS_WORK)/bad_absent.log
	cat $(ANTENNAS_WORK)/bad_wire.log $(ANTENNAS_WORK)/bad_absent.log
