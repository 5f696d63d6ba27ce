# SYNTHESIS SETTINGS SHARED BY EVERY LEVEL
COMMON_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SYNTH_SCRIPT = $(COMMON_FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS ?= -booth
export SYNTH_TEST_MODE_NET ?= test_mode

# A gate serves at least four flops, so that it never costs more area than
# the enable muxes that it replaces.
export SYNTH_CLOCK_GATE_MIN_FLOPS ?= 4

# The area script still maps for delay, and gives faster logic on this kit
# than the speed script.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Without this, abc takes input pads as buffers wherever the pad views are loaded.
export DONT_USE_CELLS += sg13g2_IOPad*
