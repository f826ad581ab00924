# release 1.1: motion statistics, as an ECO on release 1.0's routed database

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/motion_stats.patch
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_CONFIG := signoff/bru_eco1.toml
ECO1_FLOW := $(ROOT)/$(ECO1_DIR)/flow

.PHONY: eco1-source eco1-synth

# the patched copy of the sources and its design description, made afresh each time; stages downstream are
# redone only when a file's content changes
eco1-source:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb tests design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO1_PATCH)
	$(PYTHON) eco/copy_design.py $(ECO1_SRC) > $(ECO1_DESIGN).next
	if cmp -s $(ECO1_DESIGN).next $(ECO1_DESIGN); then rm $(ECO1_DESIGN).next; else mv $(ECO1_DESIGN).next $(ECO1_DESIGN); fi

# synthesis of the patched RTL, in the ECO's own build folder
eco1-synth: eco1-source
	$(MAKE) --no-print-directory -f flow/Makefile flow-synth FLOW_BUILD=$(ECO1_FLOW) DESIGN_JSON=$(ROOT)/$(ECO1_DESIGN)

ECO1_MAKE = $(MAKE) --no-print-directory -f eco/eco1_flow.mk FLOW_BUILD=$(ECO1_FLOW) DESIGN_JSON=$(ROOT)/$(ECO1_DESIGN)
ECO1_SIGNOFF_OUT := $(SIGNOFF_OUT)/eco1
# the same make, on the ECO's build folder, patched design and final stage
ECO1_ON = FLOW_BUILD=$(ECO1_FLOW) DESIGN_JSON=$(ROOT)/$(ECO1_DESIGN) FINAL_STAGE=14_eco

.PHONY: eco1-patch eco1-layout eco1-views eco1-lef-check eco1-scan-test eco1-signoff eco1-release eco1-frozen-table eco1-pictures

# the patch on release 1.0's final database, which the default build folder holds
eco1-patch: eco1-synth flow-final
	$(ECO1_MAKE) eco1-patch

eco1-layout: eco1-synth flow-final
	$(ECO1_MAKE) eco1-layout

eco1-views: eco1-layout
	$(ECO1_MAKE) flow-views

# the [frozen] table that the ECO's sign-off includes, written from the ECO's records
eco1-frozen-table: eco1-layout
	cp $(ECO1_DIR)/flow/reports/frozen.toml signoff/bru_eco1.frozen.toml

# the ECO keeps release 1.0's outline, pins and their layers, so its abstract is 1.0's own
eco1-lef-check:
	@if cmp -s $(FLOW_BUILD)/views/$(DESIGN_TOP).lef $(ECO1_FLOW)/views/$(DESIGN_TOP).lef; then \
	  echo "ECO1 LEF PASS: $(ECO1_DIR)/flow/views/$(DESIGN_TOP).lef equals release 1.0's"; \
	else \
	  diff $(FLOW_BUILD)/views/$(DESIGN_TOP).lef $(ECO1_FLOW)/views/$(DESIGN_TOP).lef | head -10; \
	  echo "ECO1 LEF FAIL: $(ECO1_DIR)/flow/views/$(DESIGN_TOP).lef differs from release 1.0's"; exit 1; \
	fi

# scan shift through every chain of the ECO's netlist, with the chains as the patch left them
eco1-scan-test: eco1-layout
	SIMULATE="$(SIMULATE)" SCAN_LIBS="$(CORNER_LIBS)" SCAN_OUT=$(ECO1_DIR)/scan \
	  tests/scan/run.sh $(ECO1_DIR)/flow/14_eco.v $(ECO1_DIR)/flow/13_patch.chains

# release 1.1 from a clean checkout: release 1.0's database, the ECO and its views, the ECO's sign-off run,
# the own measurements, the scan shift test and the checks of the views
eco1-signoff: eco1-views
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory own-checks CHECK_DIR=$(ECO1_SIGNOFF_OUT) CHECK_WORK=$(ECO1_DIR)/checks \
	  CHECK_RTL_PACKAGE=$(ECO1_SRC)/rtl/bru_pkg.sv || status=1; \
	$(MAKE) --no-print-directory eco1-scan-test || status=1; \
	$(MAKE) --no-print-directory views-check $(ECO1_ON) VIEWS_SIGNOFF_DIR=$(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco1-lef-check || status=1; \
	test $$status -eq 0

eco1-release: eco1-signoff
	$(SIGNOFF) run $(ECO1_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco1-release

# the README's picture of the ECO's routed layout, and a close view of the cells that the ECO added
eco1-pictures: eco1-layout
	PICTURE_DEF=$(ECO1_FLOW)/14_eco.def PICTURE_PNG=$(CURDIR)/doc/images/bru_eco1_layout.png PICTURE_RESOLUTION=0.3 \
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	$(OPEN_LAYOUT) $(FLOW_DIR)/picture.tcl > $(ECO1_DIR)/picture_layout.log 2>&1
	PICTURE_DEF=$(ECO1_FLOW)/14_eco.def PICTURE_CELLS="$$(awk '$$1 == "added" {print $$2}' $(ECO1_FLOW)/reports/13_patch.record \
	  $(ECO1_FLOW)/reports/14_eco.record)" PICTURE_PNG=$(ECO1_DIR)/eco_cells_die.png PICTURE_RESOLUTION=0.3 \
	PICTURE_CLOSE_PNG=$(CURDIR)/doc/images/bru_eco1_cells.png PICTURE_CLOSE_RESOLUTION=0.08 \
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	$(OPEN_LAYOUT) eco/picture.tcl > $(ECO1_DIR)/picture_cells.log 2>&1 || (tail -5 $(ECO1_DIR)/picture_cells.log; exit 1)
	grep '^picture:' $(ECO1_DIR)/picture_cells.log
