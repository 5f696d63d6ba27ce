# FLAT TIMING
FLAT_WORK := build/checks/flat
FLAT_TOP_ODB ?= build/simcoe_bf/results/6_final.odb
FLAT_TOP_SPEF ?= build/simcoe_bf/results/6_final.spef
FLAT_LANE_NETLIST ?= build/bf_lane/results/6_final.v
FLAT_LANE_SPEF ?= build/bf_lane/results/6_final.spef
FLAT_LANE_ABSTRACT ?= build/bf_lane/abstract
FLAT_JOBS ?= 4
FLAT_TOP_NETLIST = $(FLAT_WORK)/final/top_netlist.v
FLAT_INPUTS = --top-odb $(FLAT_TOP_ODB) --top-spef $(FLAT_TOP_SPEF) \
  --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_LANE_SPEF)
FLAT_RUN = scripts/flat_timing.sh --work $(FLAT_WORK) --lane-abstract $(FLAT_LANE_ABSTRACT) --jobs $(FLAT_JOBS)
FLAT_BAD := $(FLAT_WORK)/bad_inputs

.PHONY: flat-timing flat-timing-bad utilization utilization-bad

flat-timing: ## setup and hold across the levels, lanes flat and by their abstracts, every mode, slow and fast
	$(FLAT_RUN) $(FLAT_INPUTS)

# The check must fail with u_lane_1 left unlinked, with ten nets cut from the lane SPEF, and
# without the lane SPEF. One mode and corner is enough for each. The unlinked copy is made
# from the netlist that make flat-timing wrote.
flat-timing-bad: ## flat timing fails on an unlinked lane and on missing lane parasitics
	mkdir -p $(FLAT_BAD)
	sed 's/^ *bf_lane u_lane_1 (/ bf_lane_unlinked u_lane_1 (/' $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/unlinked.v
	test $$(grep -c '^ bf_lane_unlinked u_lane_1 (' $(FLAT_BAD)/unlinked.v) -eq 1
	! $(FLAT_RUN) --name bad_unlinked --modes func --corners slow --top-netlist $(FLAT_BAD)/unlinked.v \
	  --top-spef $(FLAT_TOP_SPEF) --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_LANE_SPEF) \
	  > $(FLAT_WORK)/bad_unlinked.log
	grep -q "^flat_timing: FAIL flat func slow: u_lane_1 is not linked to the lane netlist" $(FLAT_WORK)/bad_unlinked.log
	awk '/^\*D_NET / { cut = ++nets <= 10 } !cut { print } /^\*END/ { cut = 0 }' $(FLAT_LANE_SPEF) \
	  > $(FLAT_BAD)/lane_cut.spef
	test $$(grep -c '^\*D_NET ' $(FLAT_BAD)/lane_cut.spef) -eq $$(( $$(grep -c '^\*D_NET ' $(FLAT_LANE_SPEF)) - 10 ))
	! $(FLAT_RUN) --name bad_lane_spef --modes func --corners slow $(FLAT_INPUTS) \
	  --lane-spef $(FLAT_BAD)/lane_cut.spef > $(FLAT_WORK)/bad_lane_spef.log
	grep -q "^flat_timing: FAIL flat func slow: [0-9]* loaded drivers not annotated, first u_lane_[0-9]/" \
	  $(FLAT_WORK)/bad_lane_spef.log
	! $(FLAT_RUN) --name bad_no_lane_spef --modes func --corners slow $(FLAT_INPUTS) \
	  --lane-spef $(FLAT_BAD)/absent.spef > $(FLAT_WORK)/bad_no_lane_spef.log
	grep -q "^flat_timing: FAIL missing $(FLAT_BAD)/absent.spef$$" $(FLAT_WORK)/bad_no_lane_spef.log
	grep -h "^flat_timing: FAIL" $(FLAT_WORK)/bad_unlinked.log $(FLAT_WORK)/bad_lane_spef.log \
	  $(FLAT_WORK)/bad_no_lane_spef.log

# UTILIZATION
# Starting utilization is read from the floorplan databases, which hold the netlists as
# synthesized, before placement adds its buffers.
UTILIZATION_ODB ?= build/simcoe_bf/results/2_1_floorplan.odb
UTILIZATION_LANE_ODB ?= build/bf_lane/results/2_1_floorplan.odb
UTILIZATION_RUN = openroad -exit -no_init -no_splash -threads 1 scripts/utilization.tcl

utilization: ## standard cells of both levels and SRAMs against the top's core, at the 52% start
	mkdir -p $(FLAT_WORK)
	UTILIZATION_TOP_ODB=$(UTILIZATION_ODB) UTILIZATION_LANE_ODB=$(UTILIZATION_LANE_ODB) \
	  $(UTILIZATION_RUN) | tee $(FLAT_WORK)/utilization.log
	grep -q "^utilization: PASS" $(FLAT_WORK)/utilization.log

# The check must fail on a top whose core is set to the whole die, and without the lane database.
utilization-bad: ## the utilization check fails on a wrong core area and on a missing lane database
	mkdir -p $(FLAT_BAD)
	echo 'read_db $(UTILIZATION_ODB); set block [ord::get_db_block]; $$block setCoreArea [$$block getDieArea]; \
	  write_db $(FLAT_BAD)/core_is_die.odb' | openroad -exit -no_init -no_splash > $(FLAT_BAD)/core_is_die.log
	! UTILIZATION_TOP_ODB=$(FLAT_BAD)/core_is_die.odb UTILIZATION_LANE_ODB=$(UTILIZATION_LANE_ODB) \
	  $(UTILIZATION_RUN) > $(FLAT_WORK)/utilization_bad_core.log
	grep -q "^utilization: FAIL utilization .* (below)$$" $(FLAT_WORK)/utilization_bad_core.log
	! UTILIZATION_TOP_ODB=$(UTILIZATION_ODB) UTILIZATION_LANE_ODB=$(FLAT_BAD)/absent.odb \
	  $(UTILIZATION_RUN) > $(FLAT_WORK)/utilization_bad_lane.log
	grep -q "^utilization: FAIL missing $(FLAT_BAD)/absent.odb$$" $(FLAT_WORK)/utilization_bad_lane.log
	grep -h "^utilization: FAIL" $(FLAT_WORK)/utilization_bad_core.log $(FLAT_WORK)/utilization_bad_lane.log
