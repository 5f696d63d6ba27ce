# ROUTING LAYERS
ROUTING_ODB ?= build/simcoe_bf/results/6_final.odb
ROUTING_UNROUTED_ODB ?= build/simcoe_bf/results/3_place.odb
ROUTING_WORK ?= build/checks/routing
ROUTING_RUN = openroad -exit -no_init -no_splash -threads 1 scripts/check_routing_layers.tcl

.PHONY: routing-layers routing-layers-bad

routing-layers: ## signal wires and vias at Metal5 or below outside the pad cells, with shapes per layer
	mkdir -p $(ROUTING_WORK)
	CHECK_ODB=$(ROUTING_ODB) $(ROUTING_RUN) > $(ROUTING_WORK)/routing_layers.log 2>&1; status=$$?; \
	  grep check_routing_layers $(ROUTING_WORK)/routing_layers.log; exit $$status
	grep -q "^check_routing_layers: PASS" $(ROUTING_WORK)/routing_layers.log

# The check must fail on a copy with one TopMetal1 segment added to a core net, on the placed
# database, which has no wires, on a truncated copy and on a database that is not there.
routing-layers-bad: ## the routing layer check fails on a TopMetal1 wire and on unrouted, truncated and missing databases
	mkdir -p $(ROUTING_WORK)
	CHECK_ODB=$(ROUTING_ODB) CHECK_BAD_ODB=$(ROUTING_WORK)/top_layer_wire.odb \
	  openroad -exit -no_init -no_splash -threads 1 scripts/routing_layers_bad.tcl > $(ROUTING_WORK)/top_layer_wire.log 2>&1
	grep -q "^routing_layers_bad: .* has a TopMetal1 segment" $(ROUTING_WORK)/top_layer_wire.log
	! CHECK_ODB=$(ROUTING_WORK)/top_layer_wire.odb $(ROUTING_RUN) > $(ROUTING_WORK)/bad_top_layer.log 2>&1
	grep -q "^check_routing_layers: FAIL signal shapes above Metal5 outside the pad cells: 1 on 1 net(s), first .* (wire on TopMetal1)$$" \
	  $(ROUTING_WORK)/bad_top_layer.log
	! CHECK_ODB=$(ROUTING_UNROUTED_ODB) $(ROUTING_RUN) > $(ROUTING_WORK)/bad_unrouted.log 2>&1
	grep -q "^check_routing_layers: FAIL no signal wire in .* (not routed)$$" $(ROUTING_WORK)/bad_unrouted.log
	head -c 100000 $(ROUTING_ODB) > $(ROUTING_WORK)/truncated.odb
	! CHECK_ODB=$(ROUTING_WORK)/truncated.odb $(ROUTING_RUN) > $(ROUTING_WORK)/bad_truncated.log 2>&1
	grep -q "^check_routing_layers: FAIL read_db $(ROUTING_WORK)/truncated.odb: " $(ROUTING_WORK)/bad_truncated.log
	! CHECK_ODB=$(ROUTING_WORK)/absent.odb $(ROUTING_RUN) > $(ROUTING_WORK)/bad_absent.log 2>&1
	grep -q "^check_routing_layers: FAIL missing $(ROUTING_WORK)/absent.odb$$" $(ROUTING_WORK)/bad_absent.log
	grep -h "^check_routing_layers: FAIL" $(ROUTING_WORK)/bad_top_layer.log $(ROUTING_WORK)/bad_unrouted.log \
	  $(ROUTING_WORK)/bad_truncated.log $(ROUTING_WORK)/bad_absent.log
