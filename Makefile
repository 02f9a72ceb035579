PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/combiner.toml

include flow/flow.mk

.PHONY: all vectors model-test bench early check-floorplan equivalence ci signoff clean

all: trial

# bench vectors: scenarios, then the reference model
vectors:
	PYTHON=$(PYTHON) bash tests/cases/make_vectors.sh

model-test:
	$(PYTHON) -m pytest -q tests/model

# design and bench on the RTL, with the locked limits
bench: vectors
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# constraints and taps on the placed layout
early: $(FLOW_BUILD)/5_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place.def --out build/signoff-early

check-floorplan: $(FLOW_BUILD)/5_place.odb
	$(CHECK_FLOORPLAN)

ci: model-test bench trial early check-floorplan equivalence

clean:
	rm -rf build/*
