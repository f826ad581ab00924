# stages of the motion-statistics ECO on release 1.0's routed database, in the ECO's own build folder:
# make -f eco/eco1_flow.mk FLOW_BUILD=build/eco1/flow DESIGN_JSON=build/eco1/design.json TARGET

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# settings that the flow's rules read as they are parsed, so set ahead of them
override FINAL_STAGE := 14_eco
override ECO_INPUT := 13_patch
override ECO_OUTPUT := 14_eco
override ECO_KEEP_FILL := 1
ECO_REPAIR_SIGNOFF_OUT := $(abspath $(ECO_DIR)/..)/build/signoff/eco1-pre
ECO_PARASITICS_DIR := $(ECO_REPAIR_SIGNOFF_OUT)/parasitics

include $(ECO_DIR)/../flow/Makefile

# start: release 1.0's final database and its scan chains, from the default build folder, copied in as start
ECO_START_STAGE := 12_eco
ECO_START := start
ECO_START_BUILD := $(ROOT)/build/flow
ECO_START_CHAINS := $(ECO_START_BUILD)/5_scan_chains.chains

# functional patch
# read data is a combinational mux: bits 17 to 0 change (ID's low bits and the two new registers), the rest not
ECO_PORTS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17,ahb_hrdata[$(bit)])
ECO_NETLIST := $(B)/1_synth.v
ECO_PREFIX := eco1_
# fill is removed this far around each new cell's aimed place, in um, so that legalisation finds sites nearby
ECO_FILL_MARGIN := 2.0
ECO_PATCH_FILL_PREFIX := ECO1_PATCH_FILL_
# sinks of a new clock leaf at most, as the tree's own leaves (max fanout 32)
ECO_LEAF_SINKS := 32

# repair of the patched layout at sign-off's parasitics of it (ECO_REPAIR_SIGNOFF_OUT above), every start cell and its
# fill kept in place; its input, output and parasitics are set ahead of the flow's rules
ECO_REPAIR_SIGNOFF_CONFIG := $(ROOT)/signoff/bru_eco1.toml
ECO_REPAIR_FILL_PREFIX := ECO1_REPAIR_FILL_
# ps of hold kept in hand at FF: the new paths meet hold by 2.5 ps at sign-off without it, and hold inside a block
# reads 4 to 6 ps worse in flat timing at the top
ECO_HOLD_MARGIN := 6

export ECO_LEAF_SINKS ECO_START ECO_START_CHAINS ECO_PORTS ECO_NETLIST ECO_PREFIX ECO_FILL_MARGIN ECO_PARASITICS_DIR FINAL_STAGE

patch_files := $(ECO_DIR)/13_patch.tcl $(FLOW_DIR)/eco_place.tcl $(LAYOUT_FILES) $(ECO_START_BUILD)/$(ECO_START_STAGE).odb \
               $(ECO_START_CHAINS) $(ECO_NETLIST)
patch_settings := $(LAYOUT_SETTINGS) SIGNAL_LAYERS CLOCK_LAYERS ROUTE_BOTTOM_LAYER ROUTE_TOP_LAYER ROUTE_CALLS FILL_CELLS \
                  ECO_START ECO_PORTS ECO_PREFIX ECO_FILL_MARGIN ECO_PATCH_FILL_PREFIX ECO_LEAF_SINKS SCAN_ENABLE PORT_BUFFER
repair_files := $(eco_files)
repair_settings := $(eco_settings) ECO_FILL_MARGIN ECO_REPAIR_FILL_PREFIX ECO_HOLD_MARGIN

.PHONY: eco1-patch eco1-pre-repair eco1-repair eco1-layout

eco1-patch: $(B)/13_patch.odb
eco1-pre-repair: $(ECO_PARASITICS_DIR)/SS.spef
eco1-repair: $(B)/14_eco.odb
eco1-layout: $(B)/14_eco.odb $(B)/bru.gds $(B)/14_eco.png

# the patch reads the start from its own folder; it is redone when the start's content changes
$(B)/13_patch.odb: $(ECO_NETLIST) $(STAMPS)/patch.sha256
	cp $(ECO_START_BUILD)/$(ECO_START_STAGE).odb $(B)/$(ECO_START).odb
	ECO_OUTPUT=13_patch ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_FILL_PREFIX=$(ECO_PATCH_FILL_PREFIX) \
	$(LAYOUT) $(ECO_DIR)/13_patch.tcl > $(LOGS)/13_patch.log 2>&1 || (tail -20 $(LOGS)/13_patch.log; exit 1)

# sign-off's extraction of the patched layout
$(ECO_PARASITICS_DIR)/SS.spef $(ECO_PARASITICS_DIR)/FF.spef &: $(B)/13_patch.odb
	cd $(ROOT) && $(SIGNOFF) run $(ECO_REPAIR_SIGNOFF_CONFIG) -D layout=13_patch --only parasitics --out $(ECO_REPAIR_SIGNOFF_OUT) \
	  > $(LOGS)/pre_repair_signoff.log 2>&1 || (tail -20 $(LOGS)/pre_repair_signoff.log; exit 1)

# the release's repair stage, named to its input, parasitics and output
$(STAMPS)/repair.sha256: $(ECO_PARASITICS_DIR)/SS.spef $(ECO_PARASITICS_DIR)/FF.spef
$(B)/14_eco.odb: $(B)/13_patch.odb $(STAMPS)/repair.sha256
	ECO_FILL_PREFIX=$(ECO_REPAIR_FILL_PREFIX) $(LAYOUT) $(FLOW_DIR)/12_eco.tcl > $(LOGS)/14_eco.log 2>&1 || (tail -20 $(LOGS)/14_eco.log; exit 1)

# the sign-off [frozen] table: the start's cells that the ECO removed and its changes to the clock tree
$(REPORTS)/frozen.toml: $(B)/14_eco.odb $(ECO_DIR)/frozen_table.tcl
	tclsh $(ECO_DIR)/frozen_table.tcl $(REPORTS)/13_patch.record $(REPORTS)/14_eco.record $@

eco1-layout: $(REPORTS)/frozen.toml
