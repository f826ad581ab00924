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

.PHONY: eco21-patch
# the patch on release 2.0's final database, which the default build folder holds
eco21-patch: eco21-synth flow-final
	$(ECO21_MAKE) eco21-patch
