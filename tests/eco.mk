# PROJECT CHECKS ON THE MASK ECO
# The frozen chip's checks run again on the ECO's routed database, netlist and GDS. A check
# that is changed for the ECO has a bad input of its own here.
ECO_RESULTS := build/simcoe_bf_eco/results
ECO_CHECKS := build/checks/eco

.PHONY: fourstate-eco scan-shift-eco floorplan-check-eco floorplan-check-eco-bad flat-timing-eco \
  routing-layers-eco drc-wells-eco idle-power-eco idle-power-eco-bad ir-sum-eco clock-report-eco pad-list-eco

fourstate-eco: eco-source ## four-state simulation of the patched RTL
	tests/fourstate.sh fourstate_eco $(addprefix $(ECO_WORK)/src/,$(shell sed -e 's/\#.*//' -e 's/\/\/.*//' $(ECO_WORK)/src/rtl/files.f))

scan-shift-eco: ## scan shift through the ECO's four chains, pad to pad
	tests/scan_shift.sh --name eco --top $(ECO_RESULTS)/6_final.v --lane $(SCAN_LANE)

# The routed database holds repair's buffers, hold delay cells and the ECO's cells, so the
# starting utilization (make utilization holds it at the floorplan) and the free channel
# middles (the ECO's bank write port cells stand there, in the room that the frozen floorplan
# kept for a late change) are left out. Every other item applies.
ECO_FLOORPLAN_SKIP := utilization=starting utilization is held at the floorplan database by make utilization;channels=the mask ECO places its bank write port cells in the channel middles kept for a late change
ECO_FLOORPLAN = CHECK_SKIP="$(ECO_FLOORPLAN_SKIP)" CHECK_LEVEL=simcoe_bf CHECK_CONFIG=flow/simcoe_bf/config.mk \
  CHECK_LANE_ODB=build/bf_lane/results/3_place.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

floorplan-check-eco: ## pad, macro, pin and chain items of the floorplan check on the ECO's routed database
	mkdir -p $(ECO_CHECKS)
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb $(ECO_FLOORPLAN) > $(ECO_CHECKS)/floorplan.log 2>&1; status=$$?; \
	  grep check_floorplan $(ECO_CHECKS)/floorplan.log; exit $$status
	grep -q "^check_floorplan: simcoe_bf PASS" $(ECO_CHECKS)/floorplan.log

# The check must reject the ECO's database with chain 2 cut behind its hold delay cells, bank 0
# mirrored, bank 2 on bank 4 and a row against bank 6.
floorplan-check-eco-bad: ## the ECO's floorplan check fails on a cut chain, an ungated scan enable, a turned bank, abutting banks and a row at a bank
	mkdir -p $(ECO_CHECKS)
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_BAD_ODB=$(ECO_CHECKS)/bad_floorplan.odb \
	  openroad -exit -no_init -no_splash scripts/floorplan_bad_top.tcl > $(ECO_CHECKS)/bad_floorplan.log 2>&1
	! CHECK_ODB=$(ECO_CHECKS)/bad_floorplan.odb $(ECO_FLOORPLAN) > $(ECO_CHECKS)/bad_floorplan_check.log 2>&1
	grep -q "MISS  chain from .* ends at scan_tail_mux_2 after 1 flops" $(ECO_CHECKS)/bad_floorplan_check.log
	grep -q "MISS  .* macros fixed in their planned orientation (1 wrong" $(ECO_CHECKS)/bad_floorplan_check.log
	grep -q "MISS  macros apart by their layers' and the NWell spacing (1 too close" $(ECO_CHECKS)/bad_floorplan_check.log
	grep -q "MISS  rows clear of macros by the NWell spacing (" $(ECO_CHECKS)/bad_floorplan_check.log
	grep -q "MISS  every scan enable pin behind u_scan_enable ([0-9]* pins, 1 elsewhere" $(ECO_CHECKS)/bad_floorplan_check.log
	grep -q "not applied  bank channel middles" $(ECO_CHECKS)/bad_floorplan_check.log
	grep check_floorplan $(ECO_CHECKS)/bad_floorplan_check.log

flat-timing-eco: ## flat setup and hold of the ECO, every mode, slow and fast
	scripts/flat_timing.sh --work $(ECO_CHECKS)/flat --lane-abstract $(FLAT_LANE_ABSTRACT) --jobs $(FLAT_JOBS) \
	  --top-odb $(ECO_RESULTS)/6_final.odb --top-spef $(ECO_RESULTS)/6_final.spef \
	  --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_LANE_SPEF)

routing-layers-eco: ## signal wires and vias of the ECO at Metal5 or below outside the pad cells
	$(MAKE) --no-print-directory routing-layers ROUTING_ODB=$(ECO_RESULTS)/6_final.odb ROUTING_WORK=$(ECO_CHECKS)/routing

drc-wells-eco: ## the kit deck's NWell and nBuLay rules on the ECO's chip GDS with the SRAMs' own layout
	scripts/check_wells.sh $(ECO_RESULTS)/7_chip.gds simcoe_bf $(ECO_CHECKS)/wells

# The mask registers run on the ungated core clock, so idle power is measured again, with the
# patched testbench on the ECO's routed netlist.
idle-power-eco: eco-source ## idle against full-load power of the ECO's routed netlists with parasitics
	tests/idle_power.sh --name idle_power_eco --sources $(ECO_WORK)/src \
	  --netlist $(ECO_RESULTS)/6_final.v --spef $(ECO_RESULTS)/6_final.spef \
	  --lane-netlist build/bf_lane/results/6_final.v --lane-spef build/bf_lane/results/6_final.spef

# The check must fail on the ECO's synthesized netlist with every root clock gate held open.
ECO_POWER_NETLIST := build/simcoe_bf_eco/synth/results/1_synth.v

idle-power-eco-bad: eco-source ## the ECO's idle power check fails with the root gate enables tied high
	mkdir -p $(ECO_CHECKS)/idle_power_bad
	sed "/^module .cell_clock_gate/,/^endmodule/ s/\.GATE(enable)/.GATE(1'b1)/" $(ECO_POWER_NETLIST) \
	  > $(ECO_CHECKS)/idle_power_bad/1_synth.v
	test $$(grep -c "\.GATE(1'b1)" $(ECO_CHECKS)/idle_power_bad/1_synth.v) -eq \
	  $$(grep -c "^module .cell_clock_gate" $(ECO_POWER_NETLIST))
	! tests/idle_power.sh --name idle_power_eco_bad --sources $(ECO_WORK)/src \
	  --netlist $(ECO_CHECKS)/idle_power_bad/1_synth.v > $(ECO_CHECKS)/idle_power_bad.log
	grep -q "idle_power: FAIL idle_ratio_pct" $(ECO_CHECKS)/idle_power_bad.log
	cat $(ECO_CHECKS)/idle_power_bad.log

ir-sum-eco: ## static drop at the lane cells from the ECO's and the lane's sign-off runs
	python3 scripts/ir_sum.py $(SIGNOFF_OUT)/simcoe_bf_eco $(IR_LANE)

clock-report-eco: ## insertion delay and skew per clock branch of the ECO, and SRAM clocks against their read registers
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  CHECKS=$(ECO_CHECKS)

# The ECO keeps the die and pads, so its list must equal the document's.
pad-list-eco: ## pad list of the ECO's routed chip, held to the interface's pad table and the document
	mkdir -p $(ECO_CHECKS)
	PAD_LIST_ODB=$(ECO_RESULTS)/6_final.odb PAD_LIST_INTERFACE=doc/interface.rst PAD_LIST_OUT=$(ECO_CHECKS)/pad_list.rst \
	  timeout 600 openroad -exit -no_init -no_splash -threads 1 scripts/pad_list.tcl > $(ECO_CHECKS)/pad_list.log 2>&1 \
	  || { grep "^pad_list: FAIL" $(ECO_CHECKS)/pad_list.log \
	    || echo "pad_list: FAIL openroad stopped, see $(ECO_CHECKS)/pad_list.log"; exit 1; }
	$(PAD_LIST_CHECK) $(ECO_CHECKS)/pad_list.rst doc/interface.rst doc/pad_list.rst
