# PROJECT CHECKS
CHECKS := build/checks
POWER_NETLIST ?= build/simcoe_bf/results/1_synth.v

.PHONY: fourstate fourstate-bad idle-power idle-power-final idle-power-bad clock-report clock-report-bad ir-sum ir-sum-bad

fourstate: ## four-state simulation: no control output unknown after reset
	tests/fourstate.sh

# The check must fail when the reset of out_valid_o in env_out is removed.
fourstate-bad: ## the four-state check fails on an output register without reset
	mkdir -p $(CHECKS)/fourstate_bad
	sed "0,/out_valid_o <= 1'b0;/{//d}" rtl/env_out.sv > $(CHECKS)/fourstate_bad/env_out.sv
	test $$(diff rtl/env_out.sv $(CHECKS)/fourstate_bad/env_out.sv | grep -c '^<') -eq 1
	! tests/fourstate.sh fourstate_bad $(CHECKS)/fourstate_bad/env_out.sv > $(CHECKS)/fourstate_bad.log
	grep -q "FAIL unknown output, first at .*out_valid=x" $(CHECKS)/fourstate_bad.log
	cat $(CHECKS)/fourstate_bad.log

idle-power: ## idle against full-load standard-cell power from the idle and workload runs
	tests/idle_power.sh --netlist $(POWER_NETLIST)

idle-power-final: ## idle against full-load power on both levels' routed netlists with parasitics
	tests/idle_power.sh --name idle_power_final \
	  --netlist build/simcoe_bf/results/6_final.v --spef build/simcoe_bf/results/6_final.spef \
	  --lane-netlist build/bf_lane/results/6_final.v --lane-spef build/bf_lane/results/6_final.spef

# The check must fail when every root clock gate is held open in idle.
idle-power-bad: ## the idle power check fails with the root gate enables tied high
	mkdir -p $(CHECKS)/idle_power_bad
	sed "/^module .cell_clock_gate/,/^endmodule/ s/\.GATE(enable)/.GATE(1'b1)/" $(POWER_NETLIST) \
	  > $(CHECKS)/idle_power_bad/1_synth.v
	test $$(grep -c "\.GATE(1'b1)" $(CHECKS)/idle_power_bad/1_synth.v) -eq \
	  $$(grep -c "^module .cell_clock_gate" $(POWER_NETLIST))
	! tests/idle_power.sh --name idle_power_bad --netlist $(CHECKS)/idle_power_bad/1_synth.v \
	  > $(CHECKS)/idle_power_bad.log
	grep -q "idle_power: FAIL idle_ratio_pct" $(CHECKS)/idle_power_bad.log
	cat $(CHECKS)/idle_power_bad.log

CLOCK_ODB ?= build/simcoe_bf/results/6_final.odb
CLOCK_SPEF ?= build/simcoe_bf/results/6_final.spef

clock-report: ## insertion delay and skew per clock branch, and SRAM clocks against their read registers
	mkdir -p $(CHECKS)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) openroad -exit -no_init -no_splash -threads 2 \
	  scripts/clock_report.tcl > $(CHECKS)/clock_report.log 2>&1; status=$$?; \
	  grep clock_report $(CHECKS)/clock_report.log; exit $$status

# The check must fail when every SRAM clock is required 5 ns ahead of its read registers.
clock-report-bad: ## the clock report fails with an SRAM margin that no tree meets
	mkdir -p $(CHECKS)
	! CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SRAM_MARGIN=-5.0 openroad -exit -no_init \
	  -no_splash -threads 2 scripts/clock_report.tcl > $(CHECKS)/clock_report_bad.log 2>&1
	grep -q "clock_report: FAIL 12 SRAM clock pins more than -5.0 ns after" $(CHECKS)/clock_report_bad.log
	grep "clock_report: FAIL" $(CHECKS)/clock_report_bad.log

IR_TOP ?= build/signoff/simcoe_bf
IR_LANE ?= build/signoff/bf_lane

ir-sum: ## static drop at the lane cells, the top's at the lane pins plus the lane's own, from both sign-off runs
	python3 scripts/ir_sum.py $(IR_TOP) $(IR_LANE)

# The check must fail on a top whose voltage tables name no lane.
ir-sum-bad: ## the drop sum fails when the top's tables hold no lane pin
	mkdir -p $(CHECKS)/ir_sum_bad/ir
	for rail in VDD VSS; do grep -v '^u_lane_' $(IR_TOP)/ir/$$rail.voltage.csv > $(CHECKS)/ir_sum_bad/ir/$$rail.voltage.csv; done
	! python3 scripts/ir_sum.py $(CHECKS)/ir_sum_bad $(IR_LANE) > $(CHECKS)/ir_sum_bad.log
	grep -q "ir_sum: FAIL no lane supply pins" $(CHECKS)/ir_sum_bad.log
	cat $(CHECKS)/ir_sum_bad.log
