# the SRAMs of the ECO layout hold the base layout's places
MACRO_REFERENCE ?= $(FLOW_BUILD)/9_final.def
MACRO_LAYOUT ?= $(ECO_BUILD)/9_final.def

.PHONY: eco-macros test-macro-placement

eco-macros:
	$(PYTHON) scripts/macro_placement $(MACRO_REFERENCE) $(MACRO_LAYOUT)

# copies with one macro moved, turned or left out must fail
test-macro-placement:
	MACRO_REFERENCE=$(MACRO_REFERENCE) bash tests/macro_placement/run.sh
