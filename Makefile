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

clean:
	rm -rf $(BUILD)/*
