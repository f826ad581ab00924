# physical flow through placement: make -f flow/Makefile TARGET from the root, or make -C flow TARGET

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_ALONE := $(filter $(firstword $(MAKEFILE_LIST)),$(lastword $(MAKEFILE_LIST)))

include $(ROOT)/tools/tools.mk
include $(FLOW_DIR)/settings.mk

DESIGN_JSON ?= $(ROOT)/design.json
FLOW_BUILD ?= $(ROOT)/build/flow
export FLOW_DIR FLOW_BUILD DESIGN_JSON

# sources from the design description, relative to the root
design_key = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d.get("$(1)") or []; print(" ".join(v) if isinstance(v,list) else v)')
DESIGN_TOP := $(call design_key,top)
RTL_FILES := $(addprefix $(ROOT)/,$(filter-out /%,$(call design_key,files))) $(filter /%,$(call design_key,files))
RTL_INCLUDES := $(addprefix $(ROOT)/,$(call design_key,inc))
export DESIGN_TOP

B := $(FLOW_BUILD)
LOGS := $(B)/logs
REPORTS := $(B)/reports
STAGE_DEPS := $(FLOW_DIR)/settings.mk $(FLOW_DIR)/common.tcl $(FUNC_SDC)

.PHONY: flow-synth flow-floorplan flow-scan flow-place-global flow-chains flow-place flow-timing \
        flow-picture flow-targets flow-checks flow-equiv flow-ci flow-clean

flow-synth: $(B)/1_synth.v
flow-floorplan: $(B)/2_floorplan.odb
flow-scan: $(B)/3_scan.odb
flow-place-global: $(B)/4_place_global.odb
flow-chains: $(B)/5_scan_chains.odb
flow-place: $(B)/6_place.odb
flow-timing: $(REPORTS)/7_timing.rpt
flow-picture: $(B)/6_place.png

$(B)/.dirs:
	mkdir -p $(B) $(LOGS) $(REPORTS)
	touch $@

# synthesis
$(B)/1_synth.v: $(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(FLOW_DIR)/settings.mk $(DESIGN_JSON) | $(B)/.dirs
	rm -rf $(B)/1_synth.stages
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_DEFINES="" \
	SYNTH_LIBS="$(CORNER_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_STAGES=$(B)/1_synth.stages \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS) \
	$(SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

# floorplan, macros, pins, taps and power grid
$(B)/2_floorplan.odb: $(B)/1_synth.v $(FLOW_DIR)/2_floorplan.tcl $(FLOW_DIR)/power_grid.tcl $(STAGE_DEPS)
	$(LAYOUT) $(FLOW_DIR)/2_floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

# scan flops in place of plain flops
$(B)/3_scan.odb: $(B)/2_floorplan.odb $(FLOW_DIR)/3_scan.tcl $(STAGE_DEPS)
	$(LAYOUT) $(FLOW_DIR)/3_scan.tcl > $(LOGS)/3_scan.log 2>&1 || (tail -20 $(LOGS)/3_scan.log; exit 1)

# global placement
$(B)/4_place_global.odb: $(B)/3_scan.odb $(FLOW_DIR)/4_place_global.tcl $(STAGE_DEPS)
	$(LAYOUT) $(FLOW_DIR)/4_place_global.tcl > $(LOGS)/4_place_global.log 2>&1 || (tail -20 $(LOGS)/4_place_global.log; exit 1)

# scan chains stitched by location
$(B)/5_scan_chains.odb: $(B)/4_place_global.odb $(FLOW_DIR)/5_scan_chains.tcl $(STAGE_DEPS)
	$(LAYOUT) $(FLOW_DIR)/5_scan_chains.tcl > $(LOGS)/5_scan_chains.log 2>&1 || (tail -20 $(LOGS)/5_scan_chains.log; exit 1)

# design repair and detailed placement
$(B)/6_place.odb: $(B)/5_scan_chains.odb $(FLOW_DIR)/6_place.tcl $(STAGE_DEPS)
	$(LAYOUT) $(FLOW_DIR)/6_place.tcl > $(LOGS)/6_place.log 2>&1 || (tail -20 $(LOGS)/6_place.log; exit 1)

# timing at placement, SS with OCV and uncertainty
$(REPORTS)/7_timing.rpt: $(B)/6_place.odb $(FLOW_DIR)/7_timing.tcl $(STAGE_DEPS)
	$(LAYOUT) $(FLOW_DIR)/7_timing.tcl > $(LOGS)/7_timing.log 2>&1 || (tail -20 $(LOGS)/7_timing.log; exit 1)

# picture of the placed layout
$(B)/6_place.png: $(B)/6_place.odb $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/settings.mk
	PICTURE_DEF=$(B)/6_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPEN_LAYOUT) $(FLOW_DIR)/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

# floorplan and scan targets on a placed design
TARGETS_DEF ?= $(B)/6_place.def
TARGETS_CHAINS ?= $(B)/5_scan_chains.chains
flow-targets: $(TARGETS_DEF)
	TARGETS_DEF=$(TARGETS_DEF) TARGETS_CHAINS=$(TARGETS_CHAINS) \
	$(OPEN_LAYOUT) $(FLOW_DIR)/check_targets.tcl 2>&1 | tee $(LOGS)/check_targets.log; \
	grep -q "^TARGETS PASS" $(LOGS)/check_targets.log

# constraints, macros and supplies in each mode, by default of the legalised design
CHECK_ODB ?= $(B)/6_place.odb
CHECK_LEGAL ?= 1
flow-checks: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_LEGAL=$(CHECK_LEGAL) CHECK_SDC=$(FUNC_SDC) CHECK_MODE=func \
	$(LAYOUT) $(FLOW_DIR)/check_design.tcl > $(LOGS)/check_func.log 2>&1; status=$$?; \
	grep -E "^(CHECK|FAIL)" $(LOGS)/check_func.log; test $$status -eq 0
	CHECK_ODB=$(CHECK_ODB) CHECK_LEGAL=$(CHECK_LEGAL) CHECK_SDC=$(SHIFT_SDC) CHECK_MODE=shift \
	$(LAYOUT) $(FLOW_DIR)/check_design.tcl > $(LOGS)/check_shift.log 2>&1; status=$$?; \
	grep -E "^(CHECK|FAIL)" $(LOGS)/check_shift.log; test $$status -eq 0

# the last netlist of the flow against the RTL
EQUIV_DIR := $(B)/equiv
flow-equiv: $(B)/6_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_DIR=$$(realpath $(EQUIV_DIR)) EQUIV_NETLIST=$(B)/6_place.v EQUIV_STAGES=$(B)/1_synth.stages \
	EQUIV_TOP=$(DESIGN_TOP) EQUIV_FILES="$(RTL_FILES)" EQUIV_INCLUDES="$(RTL_INCLUDES)" \
	EQUIV_LIBS="$(CORNER_LIBS)" EQUIV_MACRO_LIBS="$(MACRO_LIBS)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	$(EQUIV_JOB) > $(LOGS)/equiv_job.log 2>&1 || (tail -20 $(LOGS)/equiv_job.log; exit 1)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > $(LOGS)/equiv.log 2>&1; status=$$?; \
	tail -5 $(LOGS)/equiv.log; test $$status -eq 0

# continuous integration: through global placement, stitching and legalisation, then the checks and the proof
flow-ci: flow-checks
	$(MAKE) -f $(FLOW_DIR)/Makefile flow-targets
	$(MAKE) -f $(FLOW_DIR)/Makefile flow-equiv

flow-clean:
	rm -rf $(B)

ifneq ($(FLOW_ALONE),)
.PHONY: all synth floorplan place timing picture targets checks equiv ci clean
all: flow-timing flow-picture
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
timing: flow-timing
picture: flow-picture
targets: flow-targets
checks: flow-checks
equiv: flow-equiv
ci: flow-ci
clean: flow-clean
endif
