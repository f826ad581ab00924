# the project's own measurements of the targets that sign-off does not measure, on a final layout's files

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(CHECKS_DIR)/..)

# standalone use (make -f checks/checks.mk) takes the flow's settings for the kit's files
ifndef CORNER_LIBS
include $(ROOT)/flow/settings.mk
endif

# a sign-off run's folder (layout/, parasitics/, report.json), or the flow's build folder (11_final.*, views/)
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
