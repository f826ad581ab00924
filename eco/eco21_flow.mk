# stages of release 2.1's metal-only ECO on release 2.0's routed database, in the ECO's own build folder:
# make -f eco/eco21_flow.mk FLOW_BUILD=build/eco21/flow DESIGN_JSON=build/eco21/design.json TARGET

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# settings that the flow's rules read as they are parsed, so set ahead of them
override FINAL_STAGE := 14_eco

include $(ECO_DIR)/../flow/Makefile

# start: release 2.0's final database and its scan chains, from the default build folder, copied in as start
ECO_START_STAGE := 12_eco
ECO_START := start
ECO_START_BUILD := $(ROOT)/build/flow
ECO_START_CHAINS := $(ECO_START_BUILD)/5_scan_chains.chains

# the change, as gates and flip-flops on spare cells
ECO_CHANGE := $(ECO_DIR)/motion_irq.tcl
ECO_NET_PREFIX := eco21_
# sinks of a data net at most, as the specification's fanout limit
ECO_MAX_FANOUT := 32

export ECO_START ECO_CHANGE ECO_NET_PREFIX ECO_MAX_FANOUT FINAL_STAGE

patch_files := $(ECO_DIR)/13_patch.tcl $(ECO_CHANGE) $(FLOW_DIR)/common.tcl $(ECO_START_BUILD)/$(ECO_START_STAGE).odb
patch_settings := $(LAYOUT_SETTINGS) ECO_START ECO_CHANGE ECO_NET_PREFIX ECO_MAX_FANOUT FILL_CELLS

.PHONY: eco21-patch eco21-layout

eco21-patch: $(B)/13_patch.odb

# the patch reads the start from its own folder; it is redone when the start's content changes
$(B)/13_patch.odb: $(STAMPS)/patch.sha256
	cp $(ECO_START_BUILD)/$(ECO_START_STAGE).odb $(B)/$(ECO_START).odb
	cp $(ECO_START_CHAINS) $(B)/13_patch.chains
	ECO_OUTPUT=13_patch $(LAYOUT) $(ECO_DIR)/13_patch.tcl > $(LOGS)/13_patch.log 2>&1 || (tail -20 $(LOGS)/13_patch.log; exit 1)

# the changed nets routed on M2 to M5, every other net held as it was
ECO_ROUTE_LAYERS := M2-M5
route_changed_files := $(ECO_DIR)/route_changed.tcl $(FLOW_DIR)/common.tcl
route_changed_settings := $(LAYOUT_SETTINGS) ECO_ROUTE_LAYERS ROUTE_CALLS FILL_CELLS

$(B)/14_eco.odb: $(B)/13_patch.odb $(STAMPS)/route_changed.sha256
	ECO_ROUTE_INPUT=13_patch ECO_ROUTE_NETS=$(REPORTS)/13_patch.record ECO_ROUTE_OUTPUT=14_eco ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) \
	$(LAYOUT) $(ECO_DIR)/route_changed.tcl > $(LOGS)/14_eco.log 2>&1 || (tail -20 $(LOGS)/14_eco.log; exit 1)

eco21-layout: $(B)/14_eco.odb $(B)/bru.gds $(B)/14_eco.png
