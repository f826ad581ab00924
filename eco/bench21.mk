# release 2.1: the patched copy's model, cases, bench and unit benches, and the sign-off checks of its function

ECO21_FULL_DIR := build/eco21-bench-full

.PHONY: eco21-model-test eco21-cases-check eco21-bench eco21-unit eco21-coverage eco21-mutants eco21-bench-full \
        eco21-xcheck eco21-lanes

eco21-model-test: eco21-source
	$(PYTHON) $(ECO21_SRC)/model/tests/run_tests.py

eco21-cases-check: eco21-source
	cd $(ECO21_SRC) && $(PYTHON) model/gen_cases.py --check

eco21-bench: eco21-source
	$(SIGNOFF) run $(ECO21_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco21-bench

eco21-unit: eco21-source
	cd $(ECO21_SRC) && UNIT_OUT=$(ROOT)/build/eco21/unit SIMULATE="$(SIMULATE)" tests/unit/run.sh

eco21-coverage: eco21-source
	$(SIGNOFF) run $(ECO21_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco21-coverage

eco21-mutants: eco21-source
	$(SIGNOFF) run $(ECO21_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco21-mutants

# the 80 x 45 frame that the bench generates, which the sign-off runs leave out for time
eco21-bench-full: eco21-source
	rm -rf $(ECO21_FULL_DIR)
	mkdir -p $(ECO21_FULL_DIR)
	$(PYTHON) -c 'import glob, json; design = json.load(open("$(ECO21_DESIGN)")); \
	  print("\n".join(design["files"] + sorted(glob.glob("$(ECO21_SRC)/rtl/sim/*.sv")) + design["bench"]["files"]))' \
	  > $(ECO21_FULL_DIR)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 8 --top-module bru_tb -f $(ECO21_FULL_DIR)/files.f \
	  -Mdir $(ECO21_FULL_DIR)/obj -o bench > $(ECO21_FULL_DIR)/build.log 2>&1
	timeout 300 $(ECO21_FULL_DIR)/obj/bench +test=full_frame +cases=$(ECO21_SRC)/tests/cases +period_ns=$(CLK_PERIOD_NS) \
	  > $(ECO21_FULL_DIR)/run.log 2>&1; \
	grep -E "full frame:|BENCH|walltime" $(ECO21_FULL_DIR)/run.log | head -20; \
	grep -qx "BENCH PASS" $(ECO21_FULL_DIR)/run.log && ! grep -q "BENCH FAIL" $(ECO21_FULL_DIR)/run.log

# no control output unknown after reset, in four states, on the patched copy with its own bench
eco21-xcheck: eco21-source
	cd $(ECO21_SRC) && XCHECK_OUT=$(ROOT)/build/eco21/xcheck SIMULATE="$(SIMULATE)" tests/xcheck/run.sh

# the patched bench at every LANES value from 4 to 7
eco21-lanes: eco21-source
	cd $(ECO21_SRC) && LANES_OUT=$(ROOT)/build/eco21/lanes tests/lanes/run.sh
