# HAND-OFF VIEWS
# The routed databases are taken as they stand, as simcoe_bf-timing takes its stage, so nothing
# here rebuilds the chip. A missing input fails with the target that builds it.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LANE ?= $(SIMCOE_BF_LANE)
HANDOFF_RUN = tclsh scripts/handoff_views.tcl -design simcoe_bf -lane-views $(HANDOFF_LANE) \
  -lane-target bf_lane-abstract -threads $(THREADS)

.PHONY: handoff handoff-frozen handoff-eco pad-list pad-list-bad

handoff: handoff-frozen handoff-eco ## GDS, LEF, Liberty, netlists, SPEF and SDC of the frozen chip and of the ECO

handoff-frozen: ## hand-off views of the frozen chip into build/handoff/simcoe_bf
	$(HANDOFF_RUN) -level simcoe_bf -results $(BUILD)/simcoe_bf/results -out $(HANDOFF)/simcoe_bf \
	  -work $(HANDOFF_WORK)/simcoe_bf -database-target simcoe_bf-final -layout-target simcoe_bf-chip-gds

handoff-eco: ## hand-off views of the failed-element mask ECO into build/handoff/simcoe_bf_eco
	$(HANDOFF_RUN) -level simcoe_bf_eco -results $(BUILD)/simcoe_bf_eco/results -out $(HANDOFF)/simcoe_bf_eco \
	  -work $(HANDOFF_WORK)/simcoe_bf_eco -database-target simcoe_bf_eco-final -layout-target simcoe_bf_eco-final

# PAD LIST
# The list is written from the routed database and held to the interface's pad table, and the
# document must carry the list as written.
PAD_LIST_ODB ?= $(BUILD)/simcoe_bf/results/6_final.odb
PAD_LIST_CHECK = tclsh scripts/handoff_pad_check.tcl

pad-list: ## pad list of the routed chip, held to the interface's pad table
	@test -s $(PAD_LIST_ODB) || { echo "pad_list: FAIL missing $(PAD_LIST_ODB) (make simcoe_bf-final builds it)"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	PAD_LIST_ODB=$(PAD_LIST_ODB) PAD_LIST_INTERFACE=doc/interface.rst PAD_LIST_OUT=$(HANDOFF)/pad_list.rst \
	  timeout 600 openroad -exit -no_init -no_splash -threads 1 scripts/pad_list.tcl > $(HANDOFF_WORK)/pad_list.log 2>&1 \
	  || { grep "^pad_list: FAIL" $(HANDOFF_WORK)/pad_list.log \
	    || echo "pad_list: FAIL openroad stopped, see $(HANDOFF_WORK)/pad_list.log"; exit 1; }
	$(PAD_LIST_CHECK) $(HANDOFF)/pad_list.rst doc/interface.rst doc/pad_list.rst

# The check must fail on an interface whose north table rows spi_cs_n and spi_mosi are swapped.
pad-list-bad: pad-list ## the pad list check fails on an interface table with two ports swapped
	mkdir -p $(HANDOFF_WORK)/pad_list_bad
	awk '/^north +``spi_cs_n``/ { held = $$0; next } { print } /^north +``spi_mosi``/ { print held }' \
	  doc/interface.rst > $(HANDOFF_WORK)/pad_list_bad/interface.rst
	test "$$(diff doc/interface.rst $(HANDOFF_WORK)/pad_list_bad/interface.rst | grep -c '^[<>]')" -eq 2
	! $(PAD_LIST_CHECK) $(HANDOFF)/pad_list.rst $(HANDOFF_WORK)/pad_list_bad/interface.rst \
	  > $(HANDOFF_WORK)/pad_list_bad.log
	grep -q "^pad_list: FAIL north signal pad 2 is spi_cs_n, the interface has spi_mosi$$" $(HANDOFF_WORK)/pad_list_bad.log
	cat $(HANDOFF_WORK)/pad_list_bad.log
