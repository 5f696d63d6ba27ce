# Simcoe-BF build. Results go to build/, which a clean checkout creates.
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
BUILD := build

.PHONY: all help lint bench model cases place signoff clean doc-figures

all: place

help:
	@grep -hE '^[a-z_-]+:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/'

include $(wildcard flow/*/rules.mk flow/*/gds.mk flow/*/eco.mk flow/*/handoff.mk)
include tb/checks.mk
include $(wildcard tests/*.mk)
include $(wildcard eco/*.mk)

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
SIGNOFF_OUT := $(BUILD)/signoff
CHECK_DB := build/check

# The check's own exit status decides, not that of the filter behind it.
floorplan-check-lane: bf_lane-place ## floorplan and scan targets on the placed lane
	set -o pipefail; CHECK_LEVEL=bf_lane CHECK_ODB=build/bf_lane/results/3_place.odb CHECK_CONFIG=flow/bf_lane/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl | grep check_floorplan

# The check must reject a lane whose scan_out pin was moved to the east edge.
floorplan-check-bad: bf_lane-place ## the floorplan check fails on a planted bad pin
	mkdir -p $(CHECK_DB)
	CHECK_ODB=build/bf_lane/results/3_place.odb CHECK_BAD_ODB=$(CHECK_DB)/bad_pin.odb \
	  openroad -exit -no_init -no_splash scripts/floorplan_bad_pin.tcl > $(CHECK_DB)/bad_pin.log
	! CHECK_LEVEL=bf_lane CHECK_ODB=$(CHECK_DB)/bad_pin.odb CHECK_CONFIG=flow/bf_lane/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(CHECK_DB)/bad_pin_check.log
	grep -q "MISS  every signal pin on the west edge (1 elsewhere, first scan_out)" $(CHECK_DB)/bad_pin_check.log

FLOORPLAN_TOP_ODB ?= build/simcoe_bf/results/3_place.odb

floorplan-check-top: simcoe_bf-place bf_lane-place ## floorplan, pad and scan targets on the placed chip
	set -o pipefail; CHECK_LEVEL=simcoe_bf CHECK_ODB=$(FLOORPLAN_TOP_ODB) CHECK_CONFIG=flow/simcoe_bf/config.mk \
	  CHECK_LANE_ODB=build/bf_lane/results/3_place.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl | grep check_floorplan

# The check must reject a chip whose chain 2 is cut, one of whose flops takes the scan_en pad
# ungated, whose bank 0 is mirrored, whose bank 2 stands on bank 4 and which has a row against
# bank 6.
floorplan-check-top-bad: simcoe_bf-place bf_lane-place ## the chip's floorplan check fails on a cut chain, an ungated scan enable, a turned bank, abutting banks and a row at a bank
	mkdir -p $(CHECK_DB)
	CHECK_ODB=build/simcoe_bf/results/3_place.odb CHECK_BAD_ODB=$(CHECK_DB)/bad_top.odb \
	  openroad -exit -no_init -no_splash scripts/floorplan_bad_top.tcl > $(CHECK_DB)/bad_top.log
	! CHECK_LEVEL=simcoe_bf CHECK_ODB=$(CHECK_DB)/bad_top.odb CHECK_CONFIG=flow/simcoe_bf/config.mk \
	  CHECK_LANE_ODB=build/bf_lane/results/3_place.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(CHECK_DB)/bad_top_check.log
	grep -q "MISS  chain from .* ends at scan_tail_mux_2 after 1 flops" $(CHECK_DB)/bad_top_check.log
	grep -q "MISS  .* macros fixed in their planned orientation (1 wrong" $(CHECK_DB)/bad_top_check.log
	grep -q "MISS  macros apart by their layers' and the NWell spacing (1 too close" $(CHECK_DB)/bad_top_check.log
	grep -q "MISS  rows clear of macros by the NWell spacing (" $(CHECK_DB)/bad_top_check.log
	grep -q "MISS  every scan enable pin behind u_scan_enable ([0-9]* pins, 1 elsewhere" $(CHECK_DB)/bad_top_check.log
	grep check_floorplan $(CHECK_DB)/bad_top_check.log

ci-function: ## signoff lock, design, bench, mutants and coverage at both levels
	signoff run signoff/bf_lane.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/ci_bf_lane
	signoff run signoff/simcoe_bf.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/ci_simcoe_bf

# CI synthesizes and places the top against the placed lane's views, and keeps the routed
# lane's views for make signoff. The top's stages then run again there, since their stamps hold
# the views' content.
CI_LANE := $(BUILD)/bf_lane/abstract_place

ci-early: bf_lane-place bf_lane-abstract-place ## signoff --early on the placed lane and the synthesized top
	$(MAKE) --no-print-directory simcoe_bf-synth SIMCOE_BF_LANE=$(CI_LANE)
	signoff run signoff/bf_lane.toml --early build/bf_lane/results/3_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early_bf_lane
	signoff run signoff/simcoe_bf.toml --early build/simcoe_bf/results/1_synth.v -D lane_views=$(CI_LANE) \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/early_simcoe_bf

# FULL SIGN-OFF
# Every level is built to GDS and signed off, and the project's own checks run. Each level's
# sign-off starts in the background once its layout is built, so that it runs beside the next
# level's flow. The GDS antenna checks, about half an hour each, start beside the sign-off of
# their level. The other checks wait for the lane's and the chip's sign-off, since the drop sum
# reads both, and run beside the ECO's, the ECO's own checks after the frozen chip's. The ECO's
# drop sum waits for its sign-off. The target fails at the end if any check failed or any level's
# verdict is other than SIGNOFF PASS, an OPEN verdict included.
SIGNOFF_CHECKS := fourstate fourstate-bad clock-report clock-report-bad floorplan-check-top floorplan-check-top-bad scan-shift scan-shift-bad scan-en-func \
  flat-timing flat-timing-bad utilization utilization-bad idle-power-final idle-power-bad ir-sum ir-sum-bad \
  routing-layers routing-layers-bad drc-wells drc-wells-bad antennas-gds-bad lane-fill-test pad-list pad-list-bad handoff \
  mutant-sram-enable-bad \
  fourstate-eco scan-shift-eco scan-en-func-eco floorplan-check-eco floorplan-check-eco-bad flat-timing-eco routing-layers-eco \
  drc-wells-eco idle-power-eco idle-power-eco-bad clock-report-eco pad-list-eco
SIGNOFF_LAST_CHECKS := ir-sum-eco
SIGNOFF_THREADS ?= 6

signoff: ## every level to GDS, the mask ECO included, signoff on each and the project's own checks
	@mkdir -p $(SIGNOFF_OUT); failed=""; \
	level() { signoff run signoff/$$1.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$$1 > $(BUILD)/signoff_$$1.log 2>&1; \
	  tail -1 $(BUILD)/signoff_$$1.log; tail -1 $(BUILD)/signoff_$$1.log | grep -q '^SIGNOFF PASS '; }; \
	check() { $(MAKE) --no-print-directory $$1 > $(BUILD)/signoff_$$1.log 2>&1; status=$$?; tail -3 $(BUILD)/signoff_$$1.log; return $$status; }; \
	$(MAKE) --no-print-directory bf_lane-abstract || exit 1; \
	level bf_lane & lane=$$!; \
	$(MAKE) --no-print-directory simcoe_bf-chip-gds || { wait; exit 1; }; \
	level simcoe_bf & chip=$$!; \
	check antennas-gds & antennas=$$!; \
	$(MAKE) --no-print-directory simcoe_bf_eco-final || { wait; exit 1; }; \
	level simcoe_bf_eco & eco=$$!; \
	check antennas-gds-eco & antennas_eco=$$!; \
	wait $$lane || failed="$$failed bf_lane"; \
	wait $$chip || failed="$$failed simcoe_bf"; \
	wait $$antennas || failed="$$failed antennas-gds"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff_$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -3 $(BUILD)/signoff_$$check.log; \
	done; \
	wait $$antennas_eco || failed="$$failed antennas-gds-eco"; \
	wait $$eco || failed="$$failed simcoe_bf_eco"; \
	for check in $(SIGNOFF_LAST_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff_$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -3 $(BUILD)/signoff_$$check.log; \
	done; \
	$(MAKE) --no-print-directory doc-figures || failed="$$failed doc-figures"; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off, failed or open:$$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS at every level and every check passed"

# SIGN-OFF FIGURES
# doc/figures.rst is generated from the report.json of each level's last sign-off run, and each
# FIGURES_RUN_* names the run that made it.
FIGURES_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
FIGURES_RUN_LANE ?= signoff run signoff/bf_lane.toml at commit $(FIGURES_COMMIT)
FIGURES_RUN_CHIP ?= signoff run signoff/simcoe_bf.toml at commit $(FIGURES_COMMIT)
FIGURES_RUN_ECO ?= signoff run signoff/simcoe_bf_eco.toml at commit $(FIGURES_COMMIT)

doc-figures: ## doc/figures.rst from the sign-off reports of the lane, the chip and the mask ECO
	python3 scripts/signoff_figures.py doc/figures.rst \
	  "bf_lane=$(SIGNOFF_OUT)/bf_lane/report.json=$(FIGURES_RUN_LANE)" \
	  "simcoe_bf (frozen chip)=$(SIGNOFF_OUT)/simcoe_bf/report.json=$(FIGURES_RUN_CHIP)" \
	  "simcoe_bf_eco (mask ECO)=$(SIGNOFF_OUT)/simcoe_bf_eco/report.json=$(FIGURES_RUN_ECO)"

ci-top: bf_lane-abstract-place ## the chip placed against the placed lane, with its floorplan check and bad copy
	$(MAKE) --no-print-directory floorplan-check-top floorplan-check-top-bad SIMCOE_BF_LANE=$(CI_LANE)

ci: model-test ci-function mutant-sram-enable-bad ci-early floorplan-check-lane floorplan-check-bad ci-top ## everything CI runs
