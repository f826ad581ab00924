# physical flow from RTL to GDS and the hand-off views: make -f flow/Makefile TARGET from the root, or make -C flow TARGET

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_ALONE := $(filter $(firstword $(MAKEFILE_LIST)),$(lastword $(MAKEFILE_LIST)))

include $(ROOT)/tools/tools.mk
include $(FLOW_DIR)/settings.mk

DESIGN_JSON ?= $(ROOT)/design.json
FLOW_BUILD ?= $(ROOT)/build/flow
# recipes change folder, so a relative build folder from the command line is made absolute
override FLOW_BUILD := $(abspath $(FLOW_BUILD))
export FLOW_DIR FLOW_BUILD DESIGN_JSON PLACE_HOOK ROUTE_HOOK VIEWS_HOOK

# sources from the design description, relative to the root
design_key = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d.get("$(1)") or []; print(" ".join(v) if isinstance(v,list) else v)')
DESIGN_TOP := $(call design_key,top)
RTL_FILES := $(addprefix $(ROOT)/,$(filter-out /%,$(call design_key,files))) $(filter /%,$(call design_key,files))
RTL_INCLUDES := $(addprefix $(ROOT)/,$(call design_key,inc))
export DESIGN_TOP

B := $(FLOW_BUILD)
LOGS := $(B)/logs
REPORTS := $(B)/reports
STAMPS := $(B)/stamps
VIEWS := $(B)/views

# stage inputs
# A stage is redone when the content of its inputs changes, not their dates: each stage has a stamp that holds the
# SHA-256 of its files and the values of its settings, rewritten only when these differ from the last run.
# Every stage also depends on the checkpoint before it. Stages up to placement read the functional constraints;
# from the clock tree on, both modes are timed.
PLACE_FILES := $(FLOW_DIR)/common.tcl $(FUNC_SDC) $(COMMON_SDC)
LAYOUT_FILES := $(PLACE_FILES) $(SHIFT_SDC)
LAYOUT_SETTINGS := LAYOUT DESIGN_TOP TECH_LEF CELL_LEFS MACRO_LEFS CORNER_LIBS FAST_CORNER_LIBS MACRO_LIBS RC_SETTINGS \
                   SDC_HELPER_DIR CLOCK_WIRE_LAYER TAP_CELL THREADS

synth_files := $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) $(FUNC_SDC) $(COMMON_SDC) \
               $(TOOLS_DIR)/synth.tcl
synth_settings := SYNTHESIS DESIGN_TOP RTL_INCLUDES CORNER_LIBS MACRO_LIBS SDC_HELPER_DIR SYNTH_DONT_USE SYNTH_CLOCK_GATE \
                  SYNTH_EFFORT SYNTH_LATE_DERATE SYNTH_ASYNC_RESETS
floorplan_files := $(FLOW_DIR)/2_floorplan.tcl $(FLOW_DIR)/power_grid.tcl $(PLACE_FILES)
floorplan_settings := $(LAYOUT_SETTINGS) TRACKS SITE MACRO_NAMES MACRO_PAIRS_VECTORS MACRO_PAIRS_BANKS CORE_UTILISATION CELL_GROWTH OUTLINE_ROWS \
                      DIE_ASPECT ROW_HEIGHT CORE_MARGIN_ROWS MACRO_HALO MACRO_BACK_GAP MACRO_RAIL_STEPS PASS_WEST_STRIP PASS_EAST_STRIP \
                      CHANNEL_HOLD_BUFFERS CHANNEL_DENSITY HOLD_BUFFER CHANNEL_FLOP PIN_LAYER_NORTH_SOUTH \
                      PIN_LAYER_EAST_WEST PIN_LAYER_OVER_MACRO PASS_EAST_PINS_LOW SIGNAL_LAYERS CLOCK_LAYERS TAP_DISTANCE \
                      PDN_STRAP_PITCH PDN_MESH_PITCH PDN_M5_WIDTH PDN_MESH_WIDTH PDN_M7_WIDTH \
                      PDN_CUT_PITCH_V6 PDN_CUT_PITCH_V7 PDN_CUT_PITCH_V8 SCAN_CHAINS PORT_BUFFER \
                      SPARE_TIE SPARE_GATES SPARE_FLOP SPARE_FLOPS SPARE_GROUPS
scan_files := $(FLOW_DIR)/3_scan.tcl $(PLACE_FILES)
scan_settings := $(LAYOUT_SETTINGS) SCAN_ENABLE MACRO_CLOCK_GATE
place_global_files := $(FLOW_DIR)/4_place_global.tcl $(PLACE_FILES)
place_global_settings := $(LAYOUT_SETTINGS) LAYOUT_DONT_USE PLACE_DENSITY PLACE_SEED MACRO_HALO PASS_WEST_STRIP PASS_EAST_STRIP \
                         MACRO_CLOCK_PIN MACRO_CLOCK_GATE MACRO_CLOCK_GATE_REACH
clone_registers_files := $(FLOW_DIR)/4_clone_registers.tcl $(PLACE_FILES)
clone_registers_settings := $(LAYOUT_SETTINGS) REGISTER_COPIES REGISTER_COPY_CELLS REGISTER_COPY_SPAN REGISTER_COPY_SLACK \
                            REGISTER_COPY_SIZES REGISTER_COPY_SIZE_TOLERANCE
spares_files := $(FLOW_DIR)/4_spares.tcl $(PLACE_FILES)
spares_settings := $(LAYOUT_SETTINGS) SPARE_TIE SPARE_GATES SPARE_FLOP SPARE_FLOPS SPARE_GROUPS SPARE_CLOCK SPARE_HCLK_CLOCK \
                   ROW_HEIGHT SITE MACRO_HALO PASS_WEST_STRIP PASS_EAST_STRIP SCAN_ENABLE
scan_chains_files := $(FLOW_DIR)/5_scan_chains.tcl $(PLACE_FILES)
scan_chains_settings := $(LAYOUT_SETTINGS) SCAN_CHAINS SCAN_HCLK_CHAINS SCAN_STRIPE SCAN_SYNC_DEPTH
place_files := $(FLOW_DIR)/6_place.tcl $(PLACE_HOOK) $(PLACE_FILES)
place_settings := $(LAYOUT_SETTINGS) LAYOUT_DONT_USE SLEW_MARGIN PORT_BUFFER
place_timing_files := $(FLOW_DIR)/place_timing.tcl $(LAYOUT_FILES) $(ROOT)/checks/stages.tcl $(ROOT)/checks/balance.tcl
place_timing_settings := $(LAYOUT_SETTINGS)
cts_files := $(FLOW_DIR)/7_cts.tcl $(FLOW_DIR)/clock_plan.tcl $(LAYOUT_FILES)
cts_settings := $(LAYOUT_SETTINGS) LAYOUT_DONT_USE CLOCK_LANES CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER CLOCK_GATE_CELL CLOCK_GATE_DIRECT_SINKS CLOCK_PAD_BUFFER \
                CLOCK_PAD_DELAY CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_SKEW CLOCK_BRANCH_MAX_SKEW TAP_CELL MACRO_HALO PASS_WEST_STRIP PASS_EAST_STRIP ROW_HEIGHT CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW MACRO_CLOCK_PIN MACRO_CLOCK_GATE \
                SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT HOLD_DELAY_CELLS
route_global_files := $(FLOW_DIR)/8_route_global.tcl $(ROUTE_HOOK) $(LAYOUT_FILES)
route_global_settings := $(LAYOUT_SETTINGS) LAYOUT_DONT_USE SLEW_MARGIN SIGNAL_LAYERS CLOCK_LAYERS CLOCK_TRUNK_LAYERS ROUTE_CONGESTION_ITERATIONS \
                         SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT HOLD_DELAY_CELLS
route_files := $(FLOW_DIR)/9_route.tcl $(LAYOUT_FILES)
route_settings := $(LAYOUT_SETTINGS) ROUTE_BOTTOM_LAYER ROUTE_TOP_LAYER ROUTE_CALLS
fill_files := $(FLOW_DIR)/10_fill.tcl $(FLOW_DIR)/common.tcl
fill_settings := $(LAYOUT_SETTINGS) FILL_CELLS
final_files := $(FLOW_DIR)/11_final.tcl $(LAYOUT_FILES)
final_settings := $(LAYOUT_SETTINGS) RCX_RULES FILL_CELLS POWER_FEED_PITCH POWER_BUMP_SIZE SUPPLY_VOLTS
eco_files := $(FLOW_DIR)/12_eco.tcl $(FLOW_DIR)/eco_place.tcl $(ROUTE_HOOK) $(LAYOUT_FILES) $(ECO_PARASITICS_DIR)/SS.spef $(ECO_PARASITICS_DIR)/FF.spef
eco_settings := $(LAYOUT_SETTINGS) LAYOUT_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS CLOCK_TRUNK_LAYERS ROUTE_BOTTOM_LAYER ROUTE_TOP_LAYER ROUTE_CALLS \
                FILL_CELLS RCX_RULES ECO_INPUT ECO_OUTPUT ECO_KEEP_FILL ECO_PARASITICS_DIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN \
                ECO_HOLD_BUFFER_PERCENT HOLD_DELAY_CELLS SCAN_ENABLE
gds_files := $(FLOW_DIR)/stream_gds.py
gds_settings := FINAL_STAGE STREAM DESIGN_TOP LAYER_MAP_TECH TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS MACRO_NAMES
views_files := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_corner.tcl $(FLOW_DIR)/views_sdc.tcl $(FLOW_DIR)/views_spef.tcl $(VIEWS_HOOK) $(LAYOUT_FILES)
views_settings := $(LAYOUT_SETTINGS) FINAL_STAGE OPEN_LAYOUT RCX_RULES FILL_CELLS
picture_files := $(FLOW_DIR)/picture.tcl
picture_settings := OPEN_LAYOUT TECH_LEF CELL_LEFS MACRO_LEFS

.PHONY: flow-synth flow-floorplan flow-scan flow-place-global flow-clone flow-spares flow-chains flow-place flow-timing \
        flow-cts flow-route-global flow-route flow-fill flow-final flow-layout flow-gds flow-views flow-run-row \
        flow-picture flow-targets flow-checks flow-io-paths flow-equiv flow-equiv-fault flow-ci flow-clean flow-eco flow-pre-eco FORCE

flow-synth: $(B)/1_synth.v
flow-floorplan: $(B)/2_floorplan.odb
flow-scan: $(B)/3_scan.odb
flow-place-global: $(B)/4_place_global.odb
flow-clone: $(B)/4_clone_registers.odb
flow-spares: $(B)/4_spares.odb
flow-chains: $(B)/5_scan_chains.odb
flow-place: $(B)/6_place.odb
flow-timing: $(REPORTS)/6_place.figures
flow-picture: $(B)/6_place.png
flow-cts: $(B)/7_cts.odb
flow-route-global: $(B)/8_route_global.odb
flow-route: $(B)/9_route.odb
flow-fill: $(B)/10_fill.odb
flow-gds: $(B)/bru.gds
flow-pre-eco: $(ECO_PARASITICS_DIR)/SS.spef $(ECO_PARASITICS_DIR)/FF.spef
flow-eco: $(B)/12_eco.odb

# the whole flow: routed, filled and streamed database and its picture; the run's row of figures
# goes into the runs table also when a stage stops it
flow-final:
	$(MAKE) -f $(FLOW_DIR)/Makefile flow-layout; status=$$?; \
	$(MAKE) -f $(FLOW_DIR)/Makefile flow-run-row || status=1; exit $$status

flow-layout: $(B)/$(FINAL_STAGE).odb $(B)/bru.gds $(B)/$(FINAL_STAGE).png

# hand-off views: netlist, abstract LEF, and at SS and FF the SPEF, Liberty and the constraints of each mode
VIEW_FILES := $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).lef \
              $(foreach corner,SS FF,$(VIEWS)/$(DESIGN_TOP)_$(corner).spef $(VIEWS)/$(DESIGN_TOP)_$(corner).lib \
                $(VIEWS)/$(DESIGN_TOP)_func_$(corner).sdc $(VIEWS)/$(DESIGN_TOP)_shift_$(corner).sdc)
flow-views: $(VIEW_FILES) $(B)/bru.gds

$(LOGS) $(REPORTS) $(STAMPS) $(VIEWS):
	mkdir -p $@

# a stamp keeps its date while the stage's inputs keep their content
$(STAMPS)/%.sha256: FORCE | $(STAMPS) $(LOGS) $(REPORTS)
	@cd $(ROOT) && { sha256sum $(patsubst $(ROOT)/%,%,$(or $($*_files),$(error no files for stage $*))) || exit 1; \
	  $(foreach name,$($*_settings),echo '$(name)=$(subst $(ROOT)/,,$($(name)))';) } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "flow: inputs of stage $* changed"; fi

FORCE:

# a stage that stops after writing its checkpoint leaves none that a later call would take as done
.DELETE_ON_ERROR:

# synthesis
$(B)/1_synth.v: $(STAMPS)/synth.sha256
	rm -rf $(B)/1_synth.stages
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_DEFINES="" \
	SYNTH_LIBS="$(CORNER_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) SYNTH_ASYNC_RESETS="$(SYNTH_ASYNC_RESETS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_STAGES=$(B)/1_synth.stages \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS) \
	$(SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

# a layout stage: its script with the settings in the environment, the log kept, its tail shown on failure
run_stage = $(LAYOUT) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)

# floorplan, macros, pins, taps and power grid
$(B)/2_floorplan.odb: $(B)/1_synth.v $(STAMPS)/floorplan.sha256
	$(call run_stage,2_floorplan)

# scan flops in place of plain flops
$(B)/3_scan.odb: $(B)/2_floorplan.odb $(STAMPS)/scan.sha256
	$(call run_stage,3_scan)

# global placement
$(B)/4_place_global.odb: $(B)/3_scan.odb $(STAMPS)/place_global.sha256
	$(call run_stage,4_place_global)

# copies of the row registers among their sinks, before the chains take them in
$(B)/4_clone_registers.odb: $(B)/4_place_global.odb $(STAMPS)/clone_registers.sha256
	$(call run_stage,4_clone_registers)

# spare-cell groups, their flops on the clock nets ahead of the stitching and the tree
$(B)/4_spares.odb: $(B)/4_clone_registers.odb $(STAMPS)/spares.sha256
	$(call run_stage,4_spares)

# scan chains stitched by location
$(B)/5_scan_chains.odb: $(B)/4_spares.odb $(STAMPS)/scan_chains.sha256
	$(call run_stage,5_scan_chains)

# design repair and detailed placement
$(B)/6_place.odb: $(B)/5_scan_chains.odb $(STAMPS)/place.sha256
	$(call run_stage,6_place)

# timing at placement, SS with OCV and uncertainty
$(REPORTS)/6_place.figures: $(B)/6_place.odb $(STAMPS)/place_timing.sha256
	$(call run_stage,place_timing)

# clock trees, then setup and hold repair
$(B)/7_cts.odb: $(B)/6_place.odb $(STAMPS)/cts.sha256
	$(call run_stage,7_cts)

# global route, stopped by any overflow, and repair on its parasitics
$(B)/8_route_global.odb: $(B)/7_cts.odb $(STAMPS)/route_global.sha256
	$(call run_stage,8_route_global)

# detailed route
$(B)/9_route.odb: $(B)/8_route_global.odb $(STAMPS)/route.sha256
	$(call run_stage,9_route)

# filler cells in every gap of the rows
$(B)/10_fill.odb: $(B)/9_route.odb $(STAMPS)/fill.sha256
	$(call run_stage,10_fill)

# final database and DEF, extracted timing at both corners, figures of the run
$(B)/11_final.odb: $(B)/10_fill.odb $(STAMPS)/final.sha256
	$(call run_stage,11_final)

# layout stream: standard cells as instances of the platform's layouts, SRAMs without a layout as black boxes
$(B)/bru.gds: $(B)/$(FINAL_STAGE).odb $(STAMPS)/gds.sha256
	STREAM_DEF=$(B)/$(FINAL_STAGE).def STREAM_GDS=$@ STREAM_BLACK_BOXES="$(MACRO_NAMES)" \
	$(STREAM) $(FLOW_DIR)/stream_gds.py > $(LOGS)/stream_gds.log 2>&1 || (tail -20 $(LOGS)/stream_gds.log; exit 1)

# sign-off's extraction of the final layout; the configuration names the final DEF of the default build folder
ECO_SIGNOFF_CONFIG ?= $(ROOT)/signoff/bru_1200_lp.toml
SIGNOFF ?= signoff
$(ECO_SIGNOFF_OUT)/parasitics/SS.spef $(ECO_SIGNOFF_OUT)/parasitics/FF.spef &: $(B)/11_final.odb
	cd $(ROOT) && $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D layout=11_final --only parasitics --out $(ECO_SIGNOFF_OUT) \
	  > $(LOGS)/pre_eco_signoff.log 2>&1 || (tail -20 $(LOGS)/pre_eco_signoff.log; exit 1)

# ECO: repair at those parasitics, new and resized cells legalised, their nets routed again
$(STAMPS)/eco.sha256: $(ECO_PARASITICS_DIR)/SS.spef $(ECO_PARASITICS_DIR)/FF.spef
$(B)/12_eco.odb: $(B)/11_final.odb $(STAMPS)/eco.sha256
	$(call run_stage,12_eco)


# pictures of the placed and the routed layout
$(B)/%.png: $(B)/%.odb $(STAMPS)/picture.sha256
	PICTURE_DEF=$(B)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPEN_LAYOUT) $(FLOW_DIR)/picture.tcl > $(LOGS)/picture_$*.log 2>&1 || (tail -20 $(LOGS)/picture_$*.log; exit 1)

# one row of the runs table: stage reached, slack, overflow, router violations and area
flow-run-row:
	tclsh $(FLOW_DIR)/run_row.tcl

# views: constraints without set_driving_cell, so that the timing models count no outside driver
$(VIEWS)/constraints/%.sdc: $(STAMPS)/views.sha256 | $(VIEWS)
	mkdir -p $(VIEWS)/constraints
	sed '/^set_driving_cell/d' $(ROOT)/constraints/$*.sdc > $@

VIEW_SDC := $(VIEWS)/constraints/func.sdc $(VIEWS)/constraints/shift.sdc $(VIEWS)/constraints/common.sdc

# parasitics of both corners by the open extractor from the final DEF, as sign-off extracts them: the layout
# tool's own extraction reads 8.6% more wire capacitance, which moves the worst setup slack by 7 ps
VIEW_SPEF := $(foreach corner,SS FF,$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)
$(VIEW_SPEF) &: $(B)/$(FINAL_STAGE).odb $(STAMPS)/views.sha256 | $(VIEWS)
	$(OPEN_LAYOUT) $(FLOW_DIR)/views_spef.tcl > $(LOGS)/views_spef.log 2>&1 || (tail -20 $(LOGS)/views_spef.log; exit 1)

$(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).lef &: $(B)/$(FINAL_STAGE).odb $(STAMPS)/views.sha256 | $(VIEWS)
	$(call run_stage,views)

# each corner's constraints of each mode in a session of its own, as sign-off times them
$(VIEWS)/$(DESIGN_TOP)_func_%.sdc $(VIEWS)/$(DESIGN_TOP)_shift_%.sdc &: $(B)/$(FINAL_STAGE).def $(VIEWS)/$(DESIGN_TOP)_%.spef \
  $(STAMPS)/views.sha256
	for mode in func shift; do \
	  VIEW_CORNER=$* VIEW_MODE=$$mode $(OPEN_LAYOUT) $(FLOW_DIR)/views_sdc.tcl > $(LOGS)/views_sdc_$${mode}_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/views_sdc_$${mode}_$*.log; exit 1; }; \
	done

# each corner's timing model in a session of its own, with that corner's libraries alone
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(B)/$(FINAL_STAGE).odb $(VIEWS)/$(DESIGN_TOP)_%.spef $(VIEW_SDC) $(STAMPS)/views.sha256
	VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/constraints/func.sdc $(LAYOUT) $(FLOW_DIR)/views_corner.tcl \
	  > $(LOGS)/views_$*.log 2>&1 || (tail -20 $(LOGS)/views_$*.log; exit 1)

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

# the last netlist of the flow against the RTL; the views check proves the final netlist with these variables
EQUIV_NETLIST ?= $(B)/6_place.v
EQUIV_NEEDS ?= $(B)/6_place.odb
EQUIV_DIR ?= $(B)/equiv
# the synthesis stages that guide the proof; empty for a netlist that another synthesis made
EQUIV_HINTS ?= $(B)/1_synth.stages
# the register copies of the layout, each with its original, as the copy stage wrote them
EQUIV_PAIRS ?= $(REPORTS)/4_clone_registers.pairs
equiv_job_settings = EQUIV_STAGES=$(EQUIV_HINTS) EQUIV_PAIRS=$(EQUIV_PAIRS) EQUIV_TOP=$(DESIGN_TOP) EQUIV_FILES="$(RTL_FILES)" \
  EQUIV_INCLUDES="$(RTL_INCLUDES)" EQUIV_LIBS="$(CORNER_LIBS)" EQUIV_MACRO_LIBS="$(MACRO_LIBS)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)
# with copies a second job proves the netlist against the netlist with the copies folded into their originals
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > $(2).log 2>&1; status=$$?; tail -5 $(2).log; \
  if [ $$status -eq 0 ] && [ -f job_copies.yaml ]; then \
    $(EQUIV) --config job_copies.yaml > $(2)_copies.log 2>&1; status=$$?; tail -2 $(2)_copies.log; \
  fi
flow-equiv: $(EQUIV_NEEDS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_DIR=$$(realpath $(EQUIV_DIR)) EQUIV_NETLIST=$(EQUIV_NETLIST) $(equiv_job_settings) \
	$(EQUIV_JOB) > $(LOGS)/equiv_job.log 2>&1 || (tail -20 $(LOGS)/equiv_job.log; exit 1)
	@$(call equiv_run,$(EQUIV_DIR),$(LOGS)/equiv); test $$status -eq 0

# the same jobs on a copy of the placed netlist whose first register copy takes another copy's data: they must
# not pass, else the proof of the copies shows nothing
EQUIV_FAULT_DIR ?= $(B)/equiv_fault
flow-equiv-fault: $(B)/6_place.odb
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)/in
	python3 $(FLOW_DIR)/bad_copy.py $(B)/6_place.v $(EQUIV_FAULT_DIR)/bad_copy.v
	EQUIV_DIR=$$(realpath $(EQUIV_FAULT_DIR)) EQUIV_NETLIST=$$(realpath $(EQUIV_FAULT_DIR))/bad_copy.v $(equiv_job_settings) \
	$(EQUIV_JOB) > $(LOGS)/equiv_fault_job.log 2>&1 || (tail -20 $(LOGS)/equiv_fault_job.log; exit 1)
	@$(call equiv_run,$(EQUIV_FAULT_DIR),$(LOGS)/equiv_fault); echo "equivalence of the bad copy: exit $$status"; test $$status -ne 0

# continuous integration: through global placement, stitching and legalisation, then the checks and the proof
# no input reaches an output in func, on the placed netlist
flow-io-paths: $(B)/6_place.odb
	$(MAKE) -f $(ROOT)/checks/checks.mk check-io-paths IO_NETLIST=$(B)/6_place.v CHECK_DIR=$(B) \
	  CHECK_WORK=$(B)/checks IO_REPORT=$(REPORTS)/6_place_io_paths.rpt

flow-ci: flow-checks
	$(MAKE) -f $(FLOW_DIR)/Makefile flow-targets
	$(MAKE) -f $(FLOW_DIR)/Makefile flow-io-paths
	$(MAKE) -f $(FLOW_DIR)/Makefile flow-equiv

flow-clean:
	rm -rf $(B)

ifneq ($(FLOW_ALONE),)
.PHONY: all synth floorplan place timing picture targets checks equiv ci final views clean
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
final: flow-final
views: flow-views
clean: flow-clean
endif
