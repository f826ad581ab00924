# Baradero-BRU: model, bench, flow, sign-off and hand-off views

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bru_1200_lp.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

include flow/Makefile
include checks/checks.mk
include checks/views.mk

.PHONY: test model-test cases cases-check bench unit unit-faults mutants coverage bench-full lanes early tree-ci xcheck scan-test signoff release power-sources doc-picture clock-picture spare-table clean

# what continuous integration runs: every step, then a count
TEST_STEPS := model-test cases-check bench unit unit-faults mutants coverage bench-full lanes xcheck flow-ci early tree-ci

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "== $$step FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# model
model-test:
	$(PYTHON) model/tests/run_tests.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# bench on the RTL, through the sign-off command; then the top-level benches of tests/ on the simulator, which
# the sign-off command runs only for coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench; status=$$?; \
	SIMULATE="$(SIMULATE)" tests/run.sh || status=1; \
	test $$status -eq 0

# unit benches of the register slave, crossings, control, ingests, pass-through, resets, clock gate and SRAM wrappers
unit:
	SIMULATE="$(SIMULATE)" tests/unit/run.sh

# the SRAM unit bench on two bad copies of the current-row read register's reset clear, which it must fail
unit-faults:
	SIMULATE="$(SIMULATE)" tests/unit/clear_faults.sh

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

# the 80 x 45 frame that the bench generates, 1.2 million clk cycles, which the sign-off runs leave out for time
BENCH_FULL_DIR := build/bench-full
CLK_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

bench-full:
	rm -rf $(BENCH_FULL_DIR)
	mkdir -p $(BENCH_FULL_DIR)
	$(PYTHON) -c 'import glob, json; design = json.load(open("design.json")); \
	  print("\n".join(design["files"] + sorted(glob.glob("rtl/sim/*.sv")) + design["bench"]["files"]))' \
	  > $(BENCH_FULL_DIR)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 8 --top-module bru_tb -f $(BENCH_FULL_DIR)/files.f \
	  -Mdir $(BENCH_FULL_DIR)/obj -o bench > $(BENCH_FULL_DIR)/build.log 2>&1
	timeout 300 $(BENCH_FULL_DIR)/obj/bench +test=full_frame +period_ns=$(CLK_PERIOD_NS) \
	  > $(BENCH_FULL_DIR)/run.log 2>&1; \
	grep -E "full frame:|BENCH|walltime" $(BENCH_FULL_DIR)/run.log | head -20; \
	grep -qx "BENCH PASS" $(BENCH_FULL_DIR)/run.log && ! grep -q "BENCH FAIL" $(BENCH_FULL_DIR)/run.log

# the bench at every LANES value from 4 to 7
lanes:
	tests/lanes/run.sh

# no control output unknown after reset, in four states
xcheck:
	SIMULATE="$(SIMULATE)" tests/xcheck/run.sh

# constraints and taps on the placed design
early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/6_place.def --out $(SIGNOFF_OUT)/early

# the clk tree stage, then the tree report on its layout, on that layout with a tap moved and on the placement
tree-ci: flow-cts
	$(MAKE) --no-print-directory tree-report-faults

# scan shift through every chain of the final netlist
scan-test: flow-final
	SIMULATE="$(SIMULATE)" SCAN_LIBS="$(CORNER_LIBS)" tests/scan/run.sh $(FLOW_BUILD)/$(FINAL_STAGE).v $(FLOW_BUILD)/5_scan_chains.chains

# the whole flow, the hand-off views, a whole sign-off run, the own measurements and the checks of the views
signoff: flow-final flow-views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bru_1200_lp; status=$$?; \
	$(MAKE) --no-print-directory own-checks CHECK_DIR=$(SIGNOFF_OUT)/bru_1200_lp || status=1; \
	$(MAKE) --no-print-directory tree-report CHECK_DIR=$(SIGNOFF_OUT)/bru_1200_lp || status=1; \
	$(MAKE) --no-print-directory scan-test || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_SIGNOFF_DIR=$(SIGNOFF_OUT)/bru_1200_lp || status=1; \
	test $$status -eq 0

# the release bars after all of the above; the release run's faults take each check of the views to a bad copy
release: signoff
	$(SIGNOFF) run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release

# the small picture of the routed layout in the README, and the copied row registers with their copies alone
doc-picture: flow-final
	PICTURE_DEF=$(FLOW_BUILD)/$(FINAL_STAGE).def PICTURE_PNG=$(CURDIR)/doc/images/bru_layout.png PICTURE_RESOLUTION=0.3 \
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	$(OPEN_LAYOUT) $(FLOW_DIR)/picture.tcl > build/doc_picture.log 2>&1
	PICTURE_DEF=$(FLOW_BUILD)/$(FINAL_STAGE).def PICTURE_PNG=$(CURDIR)/doc/images/bru_copies.png PICTURE_RESOLUTION=0.15 \
	PICTURE_PAIRS=$(FLOW_BUILD)/reports/4_clone_registers.pairs QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" \
	CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" $(OPEN_LAYOUT) $(FLOW_DIR)/picture.tcl > build/doc_picture_copies.log 2>&1

# the clk tree over the floorplan: root, trunk, taps, clock gates, balance pads and the tree builder's buffers
clock-picture: flow-final
	PICTURE_DEF=$(FLOW_BUILD)/$(FINAL_STAGE).def PICTURE_PNG=$(CURDIR)/doc/images/bru_clock_tree.png PICTURE_RESOLUTION=0.2 \
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	$(OPEN_LAYOUT) $(FLOW_DIR)/picture_clock.tcl > build/clock_picture.log 2>&1 || (tail -5 build/clock_picture.log; exit 1)
	grep '^clock picture' build/clock_picture.log

# the spare cells of the final layout, a table for the integration notes
spare-table: flow-final
	SPARE_TABLE=$(CURDIR)/doc/spare_cells.rst FINAL_STAGE=$(FINAL_STAGE) $(LAYOUT) $(FLOW_DIR)/spare_table.tcl > build/spare_table.log 2>&1 \
	  || (tail -5 build/spare_table.log; exit 1)
	tail -1 build/spare_table.log

# the supply feed points that the flow derives from the final die
power-sources: flow-final
	cp $(FLOW_BUILD)/reports/power_sources.toml signoff/bru_1200_lp.power.toml

clean:
	rm -rf build/*
