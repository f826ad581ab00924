# the project's own measurements of the targets that sign-off does not measure, on a final layout's files

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(CHECKS_DIR)/..)

# standalone use (make -f checks/checks.mk) takes the flow's settings for the kit's files
ifndef CORNER_LIBS
include $(ROOT)/flow/settings.mk
endif

# a sign-off run's folder (layout/, parasitics/, report.json), or the flow's build folder (the last stage's files, views/)
CHECK_DIR ?= $(ROOT)/build/signoff/bru_1200_lp
CHECK_WORK ?= $(ROOT)/build/checks
CHECK_THREADS ?= 4
CHECK_SDC_DIR ?= $(ROOT)/constraints
CHECK_RTL_PACKAGE ?= $(ROOT)/rtl/bru_pkg.sv
PYTHON ?= python3

CHECK_TIMER = sta -no_splash -threads $(CHECK_THREADS) -exit
CHECK_DATABASE = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

CHECK_TOP := $(or $(DESIGN_TOP),$(shell python3 -c 'import json; print(json.load(open("$(ROOT)/design.json"))["top"])'))
CHECK_TT_LIBS := $(subst _SS_,_TT_,$(CORNER_LIBS))

CHECK_ENV = CHECK_DIR="$(abspath $(CHECK_DIR))" CHECK_WORK="$(abspath $(CHECK_WORK))" CHECK_TOP="$(CHECK_TOP)" \
  CHECK_LIBS_SS="$(CORNER_LIBS) $(MACRO_LIBS)" CHECK_LIBS_TT="$(CHECK_TT_LIBS) $(MACRO_LIBS)" \
  CHECK_LIBS_FF="$(FAST_CORNER_LIBS) $(MACRO_LIBS)" CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  CHECK_SDC_DIR="$(abspath $(CHECK_SDC_DIR))" CHECK_MODES="func shift" CHECK_MACROS="$(MACRO_NAMES)" \
  CHECK_RTL_PACKAGE="$(abspath $(CHECK_RTL_PACKAGE))" CHECK_TIMER="$(CHECK_TIMER)" \
  CHECK_MACRO_CLOCK_SLEW_PS=$(CTS_MAX_SLEW) CHECK_MACRO_CLOCK_PIN=$(MACRO_CLOCK_PIN)

# the log keeps the tools' notes; the terminal gets the check's own lines
own_check = mkdir -p $(CHECK_WORK) && \
  $(CHECK_ENV) $(2) > $(CHECK_WORK)/$(1).log 2>&1; status=$$?; \
  grep -v -e '^\[INFO' -e '^Warning' -e '^\[WARNING' $(CHECK_WORK)/$(1).log; exit $$status

OWN_CHECKS := check-utilisation check-clocks check-balance check-vt check-fanout check-latency check-io-paths

.PHONY: own-checks $(OWN_CHECKS)

# every check runs, then a count; a failure of one does not hide the others
own-checks:
	@passed=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECK_DIR="$(CHECK_DIR)"; then passed=$$((passed + 1)); \
	  else failed="$$failed $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, failed:$${failed:- none}"; \
	test -z "$$failed"

check-utilisation:
	@$(call own_check,utilisation,$(CHECK_DATABASE) $(CHECKS_DIR)/utilisation.tcl)

check-clocks:
	@$(call own_check,clocks,$(CHECK_TIMER) $(CHECKS_DIR)/clocks.tcl)

check-balance:
	@$(call own_check,balance,$(CHECK_TIMER) $(CHECKS_DIR)/balance.tcl)

check-vt:
	@$(call own_check,vt_mix,$(PYTHON) $(CHECKS_DIR)/vt_mix.py)

check-fanout:
	@$(call own_check,fanout,$(CHECK_DATABASE) $(CHECKS_DIR)/fanout.tcl)

check-latency:
	@$(call own_check,latency,$(CHECK_TIMER) $(CHECKS_DIR)/latency.tcl)

# no input reaches an output in func; IO_NETLIST names a placed netlist to check without parasitics
IO_NETLIST ?=
IO_REPORT ?= $(CHECK_WORK)/io_paths.rpt
# the resets are asserted asynchronously, so their assertion reaches outputs without a clock edge by design;
# their paths are listed in the report and pass
IO_EXEMPT_PORTS ?= $(shell python3 -c 'import json; d=json.load(open("$(ROOT)/design.json")); print(" ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])))')
check-io-paths:
	@$(call own_check,io_paths,IO_NETLIST="$(IO_NETLIST)" IO_REPORT="$(abspath $(IO_REPORT))" IO_EXEMPT_PORTS="$(IO_EXEMPT_PORTS)" \
	  $(CHECK_TIMER) $(CHECKS_DIR)/io_paths.tcl)

# full path reports of a final layout, a session for each mode and corner; the first line of each file names the run
PATHS_DIR ?= $(ROOT)/runs/paths
PATHS_RUN ?= $(abspath $(CHECK_DIR))
PATHS_SESSIONS := func:SS func:FF shift:SS shift:FF
# ports and register pins whose worst paths are reported on their own, as PATHS_PORTS="..." PATHS_PINS="..."
PATHS_FOCUS ?=
.PHONY: path-reports
path-reports:
	@for session in $(PATHS_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  ($(call own_check,paths_$${mode}_$${corner},PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DIR="$(abspath $(PATHS_DIR))" \
	    PATHS_RUN="$(PATHS_RUN)" $(PATHS_FOCUS) $(CHECK_TIMER) $(CHECKS_DIR)/paths.tcl)) || exit 1; \
	done

# sinks and repeater depth behind the row registers and their copies, a figure of the copy records
.PHONY: row-depth
row-depth:
	@$(call own_check,row_depth,$(CHECK_DATABASE) $(CHECKS_DIR)/row_depth.tcl)

# where the launch and capture clock paths of each lane's adder-tree pairs and of the worst paths part, with
# their CRPR, in func; fails where a lane's pair parts above the lane's own branch of the tree. CHECK_DIR is a
# sign-off run's folder, or a flow build folder with PARTING_STAGE naming the stage whose DEF is read
# (parasitics estimated from placement)
PARTING_STAGE ?=
PARTING_REPORT ?= $(CHECK_WORK)/clock_parting.rpt
.PHONY: clock-parting
clock-parting:
	@$(call own_check,clock_parting,PARTING_REPORT="$(abspath $(PARTING_REPORT))" PARTING_RTL_TOP="$(ROOT)/rtl/$(CHECK_TOP).sv" \
	  PARTING_STAGE="$(PARTING_STAGE)" PARTING_DATABASE="$(CHECK_DATABASE)" PARTING_RC_SETTINGS="$(RC_SETTINGS)" \
	  PARTING_CLOCK_LAYER="$(CLOCK_WIRE_LAYER)" $(CHECK_TIMER) $(CHECKS_DIR)/clock_parting.tcl)

# the clk tree of one layout: its top against the plan, taps, gate copies, added cells and arrivals at SS.
# CHECK_DIR is a sign-off run's folder (extracted parasitics), or a flow build folder with TREE_STAGE naming the
# stage whose DEF is read (parasitics estimated from placement); TREE_DEF names a DEF outright
TREE_STAGE ?=
TREE_DEF ?=
TREE_MAX_SKEW_PS ?= $(CTS_MAX_SKEW)
TREE_LOG ?= clock_tree
.PHONY: tree-report tree-report-faults
tree-report:
	@$(call own_check,$(TREE_LOG),TREE_STAGE="$(TREE_STAGE)" TREE_DEF="$(if $(TREE_DEF),$(abspath $(TREE_DEF)))" \
	  TREE_MAX_SKEW_PS="$(TREE_MAX_SKEW_PS)" TREE_RC_SETTINGS="$(RC_SETTINGS)" TREE_CLOCK_LAYER="$(CLOCK_WIRE_LAYER)" \
	  $(CHECK_DATABASE) $(CHECKS_DIR)/clock_tree.tcl)

# the report seen to fail on the tree stage's layout with one tap moved and on the placement before the tree,
# and seen to pass on the tree stage's layout as it is
TREE_FAULT_BUILD ?= $(or $(FLOW_BUILD),$(ROOT)/build/flow)
TREE_FAULT_STAGE ?= 7_cts
TREE_FAULT_BEFORE ?= 6_place
TREE_FAULT_CELL ?= clktap_lane3
# um east and north: forty sites
TREE_FAULT_SHIFT ?= 2.16 0
TREE_FAULT_WORK ?= $(CHECK_WORK)/tree_faults
TCLSH ?= tclsh

# one run of the report and its expected result line: name, DEF, pass or fail, pattern
tree_expect = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tree-report CHECK_DIR="$(TREE_FAULT_BUILD)" \
  CHECK_WORK="$(TREE_FAULT_WORK)" TREE_STAGE= TREE_DEF="$(2)" TREE_LOG=tree_$(1) > $(TREE_FAULT_WORK)/$(1).out 2>&1; \
  status=$$?; last=$$(grep '^TREE ' $(TREE_FAULT_WORK)/$(1).out | tail -1); echo "$(1): $${last:-no result line}"; \
  if [ $$status $(if $(filter pass,$(3)),-eq,-ne) 0 ] && echo "$$last" | grep -q -E '$(4)'; then passed=$$((passed + 1)); \
  else failed="$$failed $(1)"; echo "$(1): expected to $(3) with a line matching '$(4)', ended with status $$status"; fi

tree-report-faults:
	@mkdir -p $(TREE_FAULT_WORK); rm -f $(TREE_FAULT_WORK)/moved_tap.def; passed=0; failed=""; \
	$(TCLSH) $(CHECKS_DIR)/move_instance.tcl $(TREE_FAULT_BUILD)/$(TREE_FAULT_STAGE).def $(TREE_FAULT_WORK)/moved_tap.def \
	  $(TREE_FAULT_CELL) $(TREE_FAULT_SHIFT) || failed="$$failed move"; \
	$(call tree_expect,moved_tap,$(TREE_FAULT_WORK)/moved_tap.def,fail,^TREE FAIL: .*$(TREE_FAULT_CELL) moved by); \
	$(call tree_expect,before_tree,$(TREE_FAULT_BUILD)/$(TREE_FAULT_BEFORE).def,fail,^TREE FAIL: .*planned cells missing); \
	$(call tree_expect,planned,$(TREE_FAULT_BUILD)/$(TREE_FAULT_STAGE).def,pass,^TREE PASS: top as planned); \
	test -z "$$failed" || echo "not as expected:$$failed"; \
	echo "tree-faults: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"
