# release 1.1: the patched copy's model, cases and bench, and the sign-off checks of its function

ECO1_FULL_DIR := build/eco1-bench-full

.PHONY: eco1-model-test eco1-cases-check eco1-bench eco1-coverage eco1-mutants eco1-bench-full eco1-xcheck eco1-lanes

eco1-model-test: eco1-source
	$(PYTHON) $(ECO1_SRC)/model/tests/run_tests.py

eco1-cases-check: eco1-source
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --check

eco1-bench: eco1-source
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-bench

eco1-coverage: eco1-source
	$(SIGNOFF) run $(ECO1_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco1-coverage

eco1-mutants: eco1-source
	$(SIGNOFF) run $(ECO1_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco1-mutants

# the 80 x 45 frame that the bench generates, 1.4 million clk cycles, which the sign-off runs leave out for time
eco1-bench-full: eco1-source
	rm -rf $(ECO1_FULL_DIR)
	mkdir -p $(ECO1_FULL_DIR)
	$(PYTHON) -c 'import glob, json; design = json.load(open("$(ECO1_DESIGN)")); \
	  print("\n".join(design["files"] + sorted(glob.glob("$(ECO1_SRC)/rtl/sim/*.sv")) + design["bench"]["files"]))' \
	  > $(ECO1_FULL_DIR)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 8 --top-module bru_tb -f $(ECO1_FULL_DIR)/files.f \
	  -Mdir $(ECO1_FULL_DIR)/obj -o bench > $(ECO1_FULL_DIR)/build.log 2>&1
	timeout 300 $(ECO1_FULL_DIR)/obj/bench +test=full_frame +cases=$(ECO1_SRC)/tests/cases +period_ns=0.943 \
	  > $(ECO1_FULL_DIR)/run.log 2>&1; \
	grep -E "full frame:|BENCH|walltime" $(ECO1_FULL_DIR)/run.log | head -20; \
	grep -qx "BENCH PASS" $(ECO1_FULL_DIR)/run.log && ! grep -q "BENCH FAIL" $(ECO1_FULL_DIR)/run.log

# no control output unknown after reset, in four states, on the patched copy with its own bench
eco1-xcheck: eco1-source
	SIMULATE="$(SIMULATE)" $(ECO1_SRC)/tests/xcheck/run.sh

# the patched bench at every LANES value from 4 to 7
eco1-lanes: eco1-source
	$(ECO1_SRC)/tests/lanes/run.sh
