PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/combiner.toml

include flow/flow.mk
include tools/equivalence.mk

.PHONY: all vectors model-test bench early check-floorplan equivalence ci signoff clean

all: trial

# bench vectors: scenarios, then the reference model
vectors:
	PYTHON=$(PYTHON) bash tests/cases/make_vectors.sh

model-test:
	$(PYTHON) -m pytest -q tests/model

# design, bench, coverage and mutants on the RTL, with the locked limits
bench: vectors
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# constraints and taps on the placed layout
early: $(FLOW_BUILD)/5_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place.def --out build/signoff-early

check-floorplan: $(FLOW_BUILD)/5_place.odb
	$(CHECK_FLOORPLAN)

# The scan chains are not stitched yet, so the placed netlist's scan data pins are tied in the
# checker's copy; scan_en is held at 0 there, which makes them irrelevant to the proof.
ci:
	$(MAKE) model-test
	$(MAKE) bench
	$(MAKE) trial
	$(MAKE) early
	$(MAKE) check-floorplan test-floorplan-check
	$(MAKE) equivalence EQUIVALENCE_TIE='sg13g2_sdf*/SCD'
	$(MAKE) test-equivalence

clean:
	rm -rf build/*
