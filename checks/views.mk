# the project's own checks of the hand-off views against the final layout, flat timing and a sign-off run

VIEWS_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/views

# a flow build folder (the final DEF, bru.gds, views/) and a sign-off run's folder (report.json)
VIEWS_BUILD ?= $(FLOW_BUILD)
VIEWS_DIR ?= $(VIEWS_BUILD)/views
VIEWS_DEF ?= $(VIEWS_BUILD)/$(FINAL_STAGE).def
VIEWS_GDS ?= $(VIEWS_BUILD)/$(DESIGN_TOP).gds
VIEWS_SIGNOFF_DIR ?= $(ROOT)/build/signoff/bru_1200_lp
VIEWS_WORK ?= $(VIEWS_BUILD)/views_check

# limits: port group slack of the model against flat timing, and of the written constraints against sign-off, in ps
VIEWS_LIBERTY_LIMIT_PS := 5
VIEWS_SDC_LIMIT_PS := 2
VIEWS_PORT_GROUPS := pt_ mv_ px_ res_ ahb_ scan_
# inputs whose arcs to outputs run through the asynchronous clear of the reset synchronisers
VIEWS_ASYNC_INPUTS := rst_n hresetn
VIEWS_OBS_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEWS_SUPPLY_PINS := VDD VSS
VIEWS_SUPPLY_LAYER := M9

VIEWS_ENV = CHECK_DIR="$(abspath $(VIEWS_BUILD))" CHECK_WORK="$(abspath $(VIEWS_WORK))" CHECK_TOP="$(DESIGN_TOP)" \
  CHECK_LIBS_SS="$(CORNER_LIBS) $(MACRO_LIBS)" CHECK_LIBS_FF="$(FAST_CORNER_LIBS) $(MACRO_LIBS)" \
  VIEWS_DIR="$(abspath $(VIEWS_DIR))" VIEWS_DEF="$(abspath $(VIEWS_DEF))" VIEWS_GDS="$(abspath $(VIEWS_GDS))" \
  VIEWS_LEF="$(abspath $(VIEWS_DIR))/$(DESIGN_TOP).lef" VIEWS_SIGNOFF_DIR="$(abspath $(VIEWS_SIGNOFF_DIR))" \
  VIEWS_MODEL_SDC="$(abspath $(VIEWS_DIR))/constraints/func.sdc" VIEWS_PORT_GROUPS="$(VIEWS_PORT_GROUPS)" \
  VIEWS_LIBERTY_LIMIT_PS=$(VIEWS_LIBERTY_LIMIT_PS) VIEWS_SDC_LIMIT_PS=$(VIEWS_SDC_LIMIT_PS) \
  VIEWS_ASYNC_INPUTS="$(VIEWS_ASYNC_INPUTS)" VIEWS_OBS_LAYERS="$(VIEWS_OBS_LAYERS)" \
  VIEWS_SUPPLY_PINS="$(VIEWS_SUPPLY_PINS)" VIEWS_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) \
  VIEWS_MACROS="$(MACRO_NAMES)" VIEWS_MACRO_LEFS="$(MACRO_LEFS)" VIEWS_LAYER_MAP="$(LAYER_MAP_TECH)"

# one session of a check: its log kept, its own lines shown, its status passed on
views_session = mkdir -p $(VIEWS_WORK) && $(VIEWS_ENV) $(2) > $(VIEWS_WORK)/$(1).log 2>&1; session_status=$$?; \
  grep -i '^views ' $(VIEWS_WORK)/$(1).log; \
  if [ $$session_status -ne 0 ] && ! grep -q '^VIEWS .* FAIL' $(VIEWS_WORK)/$(1).log; then \
    echo "VIEWS $(1) FAIL: ended with status $$session_status, log $(VIEWS_WORK)/$(1).log"; fi; \
  test $$session_status -eq 0

VIEWS_CHECKS := views-check-liberty views-check-lef views-check-netlist views-check-sdc views-check-gds lef-check

.PHONY: views-check $(VIEWS_CHECKS)

# every check runs, then a count; a failure of one does not hide the others
views-check:
	@passed=0; failed=""; \
	for check in $(VIEWS_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	echo "views check: $$passed passed, failed:$${failed:- none}"; \
	test -z "$$failed"

# the model in a small top against flat timing, group by group, and the arcs of every port, at SS and FF
views-check-liberty:
	@status=0; \
	for corner in SS FF; do \
	  { $(call views_session,liberty_flat_$$corner,VIEWS_CORNER=$$corner $(CHECK_TIMER) $(VIEWS_CHECKS_DIR)/liberty_flat.tcl) && \
	    $(call views_session,liberty_model_$$corner,VIEWS_CORNER=$$corner $(CHECK_TIMER) $(VIEWS_CHECKS_DIR)/liberty_model.tcl); } \
	  || status=1; \
	done; \
	test $$status -eq 0

views-check-lef:
	@$(call views_session,lef,python3 $(VIEWS_CHECKS_DIR)/lef.py)

# the final netlist proved equal to the RTL by the flow's equivalence job
views-check-netlist:
	@mkdir -p $(VIEWS_WORK); \
	if $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile flow-equiv EQUIV_NETLIST=$(abspath $(VIEWS_DIR))/$(DESIGN_TOP).v \
	     EQUIV_NEEDS= EQUIV_DIR=$(abspath $(VIEWS_WORK))/equiv > $(VIEWS_WORK)/netlist.log 2>&1; then \
	  echo "VIEWS NETLIST PASS: $(DESIGN_TOP).v proved equal to the RTL"; \
	else \
	  tail -5 $(VIEWS_WORK)/netlist.log; \
	  echo "VIEWS NETLIST FAIL: $(DESIGN_TOP).v not proved equal to the RTL, log $(VIEWS_WORK)/netlist.log"; exit 1; \
	fi

# the written constraints of each mode against sign-off's worst setup and hold slack, at SS and FF
views-check-sdc:
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(call views_session,sdc_$${mode}_$$corner,VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(CHECK_TIMER) $(VIEWS_CHECKS_DIR)/sdc.tcl) \
	    || status=1; \
	  done; \
	done; \
	test $$status -eq 0

views-check-gds:
	@$(call views_session,gds,$(STREAM) $(VIEWS_CHECKS_DIR)/gds.py)

# the abstract is release 2.0's, so that integration keeps its floorplan; comment lines aside, the files are equal
LEF_REFERENCE := $(ROOT)/views/bru_release_2_0.lef
lef-check:
	@mkdir -p $(VIEWS_WORK); \
	grep -v '^#' $(LEF_REFERENCE) > $(VIEWS_WORK)/lef_reference.lef || { echo "LEF FAIL: no $(LEF_REFERENCE)"; exit 1; }; \
	grep -v '^#' $(VIEWS_DIR)/$(DESIGN_TOP).lef > $(VIEWS_WORK)/lef_built.lef || { echo "LEF FAIL: no $(VIEWS_DIR)/$(DESIGN_TOP).lef"; exit 1; }; \
	if cmp -s $(VIEWS_WORK)/lef_reference.lef $(VIEWS_WORK)/lef_built.lef; then \
	  echo "LEF PASS: $(DESIGN_TOP).lef equals release 2.0's"; \
	else \
	  diff $(VIEWS_WORK)/lef_reference.lef $(VIEWS_WORK)/lef_built.lef | head -10; \
	  echo "LEF FAIL: $(DESIGN_TOP).lef differs from release 2.0's"; exit 1; \
	fi
