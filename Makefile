# Simcoe-BF build. Results go to build/, which a clean checkout creates.
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
BUILD := build

.PHONY: all help lint bench model cases place signoff clean

all: place

help:
	@grep -hE '^[a-z_-]+:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/'

include $(wildcard flow/*/rules.mk)
include $(wildcard tests/rules.mk)
include tests/checks.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
SIGNOFF_OUT := $(BUILD)/signoff
CHECK_DB := build/check

floorplan-check-lane: bf_lane-place ## floorplan and scan targets on the placed lane
	CHECK_LEVEL=bf_lane CHECK_ODB=build/bf_lane/results/3_place.odb CHECK_CONFIG=flow/bf_lane/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl | grep check_floorplan

# The check must reject a lane whose scan_out pin was moved to the east edge.
floorplan-check-bad: bf_lane-place ## the floorplan check fails on a planted bad pin
	mkdir -p $(CHECK_DB)
	CHECK_ODB=build/bf_lane/results/3_place.odb CHECK_BAD_ODB=$(CHECK_DB)/bad_pin.odb \
	  openroad -exit -no_init -no_splash scripts/floorplan_bad_pin.tcl > $(CHECK_DB)/bad_pin.log
	! CHECK_LEVEL=bf_lane CHECK_ODB=$(CHECK_DB)/bad_pin.odb CHECK_CONFIG=flow/bf_lane/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(CHECK_DB)/bad_pin_check.log
	grep -q "MISS  every signal pin on the west edge (1 elsewhere, first scan_out)" $(CHECK_DB)/bad_pin_check.log

ci-function: ## signoff lock, design, bench and mutants at both levels
	signoff run signoff/bf_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_bf_lane
	signoff run signoff/simcoe_bf.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_simcoe_bf

# The top is synthesized against the routed lane's timing views, so CI takes the lane
# through routing before the top's synthesis.
ci-early: bf_lane-place bf_lane-abstract simcoe_bf-synth ## signoff --early on the placed lane and the synthesized top
	signoff run signoff/bf_lane.toml --early build/bf_lane/results/3_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early_bf_lane
	signoff run signoff/simcoe_bf.toml --early build/simcoe_bf/results/1_synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/early_simcoe_bf

ci: model-test ci-function ci-early floorplan-check-lane floorplan-check-bad ## everything CI runs
