# ECO SOURCES
# The ECO's sign-off reads the frozen sources with every patch of eco/ applied, from a copy
# under build/eco/src, so that rtl/ and tb/ stay as the frozen database was built from them.
BUILD ?= build
ECO_WORK ?= $(BUILD)/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests/cases designs
ECO_SOURCES := $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))

.PHONY: eco-source

eco-source: $(ECO_WORK)/src.stamp ## ECO: sources copied to build/eco/src with eco/*.patch applied

# A file added to or removed from the trees changes this list, and the copy is made again.
$(ECO_WORK)/sources.txt: eco-source-list
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-source-list:

# Patches are applied without fuzz, so that a hunk whose context has changed fails instead of
# landing on the wrong lines. On a failure the old copy is removed, so that no run reads it,
# and the half-patched tree stays in src.new with its reject files.
$(ECO_WORK)/src.stamp: $(ECO_WORK)/sources.txt $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_WORK)/src.new $@
	mkdir -p $(ECO_WORK)/src.new
	@echo "cp --parents ($(words $(ECO_SOURCES)) files of $(ECO_TREES)) $(ECO_WORK)/src.new/"
	@cp --parents $(ECO_SOURCES) $(ECO_WORK)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 --forward --fuzz=0 -d $(ECO_WORK)/src.new -i $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_WORK)/src.new -i "$$(realpath $$patch)" < /dev/null \
	    || { rm -rf $(ECO_WORK)/src; echo "eco-source: FAIL $$patch does not apply (tree in $(ECO_WORK)/src.new)"; exit 1; }; \
	done
	rm -rf $(ECO_WORK)/src
	mv $(ECO_WORK)/src.new $(ECO_WORK)/src
	touch $@
