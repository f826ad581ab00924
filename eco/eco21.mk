# release 2.1: the motion interrupt, a metal-only ECO on release 2.0's routed database

ECO21_DIR := build/eco21
ECO21_SRC := $(ECO21_DIR)/src
ECO21_PATCH := eco/motion_irq.patch
ECO21_DESIGN := $(ECO21_DIR)/design.json
ECO21_CONFIG := signoff/bru_1200_eco1.toml
ECO21_FLOW := $(ROOT)/$(ECO21_DIR)/flow
ECO21_SIGNOFF_OUT := $(SIGNOFF_OUT)/bru_1200_eco1

.PHONY: eco21-source eco21-synth

# the patched copy of the sources and its design description, made afresh each time; stages downstream are
# redone only when a file's content changes
eco21-source:
	rm -rf $(ECO21_SRC)
	mkdir -p $(ECO21_SRC)
	cp -r rtl model tb tests design.json $(ECO21_SRC)/
	find $(ECO21_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(ECO21_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO21_PATCH)
	$(PYTHON) eco/copy_design.py $(ECO21_SRC) > $(ECO21_DESIGN).next
	if cmp -s $(ECO21_DESIGN).next $(ECO21_DESIGN); then rm $(ECO21_DESIGN).next; else mv $(ECO21_DESIGN).next $(ECO21_DESIGN); fi

# synthesis of the patched RTL afresh, in the ECO's own build folder: the reference of the ECO's equivalence
eco21-synth: eco21-source
	$(MAKE) --no-print-directory -f flow/Makefile flow-synth FLOW_BUILD=$(ECO21_FLOW) DESIGN_JSON=$(ROOT)/$(ECO21_DESIGN)

# the patch, written from a working folder that holds the release 2.0 sources in a/ and release 2.1's in b/
.PHONY: eco21-diff
eco21-diff:
	test -n "$(ECO21_WORK)"
	cd $(ECO21_WORK) && git diff --no-index --no-prefix a b > $(ROOT)/$(ECO21_PATCH); test $$? -le 1

ECO21_MAKE = $(MAKE) --no-print-directory -f eco/eco21_flow.mk FLOW_BUILD=$(ECO21_FLOW) DESIGN_JSON=$(ROOT)/$(ECO21_DESIGN)

# the same make, on the ECO's build folder, patched design and final stage. The ECO's netlist is release 2.0's
# synthesis with the patch, so the patched RTL's own synthesis stages mislead the equivalence job, which then
# pairs no register (no answer); it runs without them.
ECO21_ON = FLOW_BUILD=$(ECO21_FLOW) DESIGN_JSON=$(ROOT)/$(ECO21_DESIGN) FINAL_STAGE=14_eco EQUIV_HINTS=

.PHONY: eco21-patch eco21-layout eco21-views eco21-lef-check eco21-mask-check eco21-scan-test eco21-signoff eco21-release \
        eco21-spare-table eco21-pictures eco21-path-reports

# the patch on release 2.0's final database, which the default build folder holds
eco21-patch: eco21-synth flow-final
	$(ECO21_MAKE) eco21-patch

# the patch routed, its GDS and picture
eco21-layout: eco21-synth flow-final
	$(ECO21_MAKE) eco21-layout

eco21-views: eco21-layout
	$(ECO21_MAKE) flow-views

# a metal-only change keeps release 2.0's outline, pins and their layers, so its abstract is 2.0's own
eco21-lef-check:
	@if cmp -s $(FLOW_BUILD)/views/$(DESIGN_TOP).lef $(ECO21_FLOW)/views/$(DESIGN_TOP).lef; then \
	  echo "ECO21 LEF PASS: $(ECO21_DIR)/flow/views/$(DESIGN_TOP).lef equals release 2.0's"; \
	else \
	  diff $(FLOW_BUILD)/views/$(DESIGN_TOP).lef $(ECO21_FLOW)/views/$(DESIGN_TOP).lef | head -10; \
	  echo "ECO21 LEF FAIL: $(ECO21_DIR)/flow/views/$(DESIGN_TOP).lef differs from release 2.0's"; exit 1; \
	fi

# masks of the ECO's GDS against release 2.0's, each layer merged flat: only the routing layers of the change
# may differ. Sign-off's frozen check reads a V1 via's M1 pad as a change of M1, so M1 is held here.
ECO21_MAY_CHANGE := V1 M2 V2 M3 V3 M4 V4 M5
eco21-mask-check:
	$(STREAM) checks/masks.py $(FLOW_BUILD)/bru.gds $(ECO21_FLOW)/bru.gds --may-change "$(ECO21_MAY_CHANGE)"

# scan shift through every chain of the ECO's netlist; the chains are release 2.0's
eco21-scan-test: eco21-layout
	SIMULATE="$(SIMULATE)" SCAN_LIBS="$(CORNER_LIBS)" SCAN_OUT=$(ECO21_DIR)/scan \
	  tests/scan/run.sh $(ECO21_DIR)/flow/14_eco.v $(ECO21_DIR)/flow/13_patch.chains

# release 2.1 from a clean checkout: release 2.0's database, the ECO and its views, the ECO's sign-off run,
# the own measurements, the scan shift test and the checks of the views
eco21-signoff: eco21-views flow-views
	$(SIGNOFF) run $(ECO21_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO21_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory own-checks CHECK_DIR=$(ECO21_SIGNOFF_OUT) CHECK_WORK=$(ECO21_DIR)/checks \
	  CHECK_RTL_PACKAGE=$(ECO21_SRC)/rtl/bru_pkg.sv || status=1; \
	$(MAKE) --no-print-directory eco21-scan-test || status=1; \
	$(MAKE) --no-print-directory views-check $(ECO21_ON) VIEWS_SIGNOFF_DIR=$(ECO21_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco21-lef-check || status=1; \
	$(MAKE) --no-print-directory eco21-mask-check || status=1; \
	test $$status -eq 0

eco21-release: eco21-signoff
	$(SIGNOFF) run $(ECO21_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco21-release

# path reports of the ECO's sign-off run, with the new port paths and the new flip-flops' inputs on their own
eco21-path-reports:
	$(MAKE) --no-print-directory path-reports CHECK_DIR=$(ECO21_SIGNOFF_OUT) CHECK_WORK=$(ECO21_DIR)/checks \
	  PATHS_DIR=$(ROOT)/runs/paths/eco21 \
	  PATHS_FOCUS='PATHS_PORTS="ahb_hwdata[2] ahb_hrdata[0] ahb_hrdata[2] ahb_irq" PATHS_PINS="spare_r0_c3_flop1/D spare_r0_c4_flop0/D spare_r0_c4_flop1/D"'

# the spare cells of the ECO's layout, with each used spare's new function, for the integration notes
eco21-spare-table: eco21-layout
	SPARE_TABLE=$(CURDIR)/doc/spare_cells_2_1.rst SPARE_RECORD=$(ECO21_FLOW)/reports/13_patch.record FINAL_STAGE=14_eco \
	  FLOW_BUILD=$(ECO21_FLOW) $(LAYOUT) $(FLOW_DIR)/spare_table.tcl > $(ECO21_DIR)/spare_table.log 2>&1 \
	  || (tail -5 $(ECO21_DIR)/spare_table.log; exit 1)
	tail -1 $(ECO21_DIR)/spare_table.log

# the README's picture of the ECO's routed layout, and a close view of the used spares and their wires
eco21-pictures: eco21-layout
	PICTURE_DEF=$(ECO21_FLOW)/14_eco.def PICTURE_PNG=$(CURDIR)/doc/images/bru_eco21_layout.png PICTURE_RESOLUTION=0.3 \
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	$(OPEN_LAYOUT) $(FLOW_DIR)/picture.tcl > $(ECO21_DIR)/picture_layout.log 2>&1
	PICTURE_DEF=$(ECO21_FLOW)/14_eco.def PICTURE_RECORD=$(ECO21_FLOW)/reports/13_patch.record \
	PICTURE_PNG=$(CURDIR)/doc/images/bru_eco21_spares.png PICTURE_RESOLUTION=0.3 \
	PICTURE_CLOSE_PNG=$(CURDIR)/doc/images/bru_eco21_spares_close.png PICTURE_CLOSE_RESOLUTION=0.06 \
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	$(OPEN_LAYOUT) eco/picture.tcl > $(ECO21_DIR)/picture_spares.log 2>&1 || (tail -5 $(ECO21_DIR)/picture_spares.log; exit 1)
	grep '^picture:' $(ECO21_DIR)/picture_spares.log
