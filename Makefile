PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/combiner.toml

include flow/flow.mk
include flow/handoff.mk
include tools/equivalence.mk
include tools/scan.mk
include tools/reset_x.mk
include scripts/ring_flops.mk
include eco/eco.mk
include flow/eco.mk
include scripts/macro_placement.mk
include scripts/pin_order.mk

.PHONY: all vectors model-test bench early check-floorplan layout-checks eco-layout-checks base-checks eco-checks \
	ci signoff clean

all: trial

# bench vectors: scenarios, then the reference model
# close_delays came after the bench's scenarios were frozen, and revision eco's bench patch
# rewrites make_vectors.sh, so its vectors are made here
vectors:
	PYTHON=$(PYTHON) bash tests/cases/make_vectors.sh
	$(PYTHON) tests/cases/close_delays.py build/vectors/stimulus
	$(PYTHON) model/vectors.py build/vectors/stimulus build/vectors close_delays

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

# The routed netlist is proved through the placed, stitched netlist of the same run: the placed
# one against the RTL, then the routed one against it with registers paired by name.
# Revision eco follows the base: its bench beside the base's, its layout ECO on the routed
# base, then its layout checks beside the base's.
ci:
	$(MAKE) model-test eco-model-test
	$(MAKE) -j2 bench eco-bench
	$(MAKE) trial
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-shift test-scan-shift
	$(MAKE) final
	$(MAKE) eco-final
	$(MAKE) -j2 layout-checks eco-layout-checks
	$(MAKE) test-floorplan-check
	$(MAKE) ring-flops test-ring-flops RING_PLACED=$(FLOW_BUILD)/9_final.def
	$(MAKE) reset-x RESET_X_NETLIST=$(FLOW_BUILD)/9_final.v
	$(MAKE) test-reset-x
	$(MAKE) equivalence NETLIST=$(FLOW_BUILD)/9_final.def EQUIVALENCE_VIA=$(FLOW_BUILD)/5_place.def
	$(MAKE) test-equivalence
	$(MAKE) eco-checks
	$(MAKE) eco-equivalence
	$(MAKE) test-eco-equivalence
	$(MAKE) test-macro-placement test-pin-order

# placement, macros, supplies, routes and slack of the routed layout; signoff/pending lists
# what may fail
layout-checks: $(FLOW_BUILD)/9_final.def
	$(SIGNOFF) run $(CONFIG) --only placement,macros,grid,routing,slack --out build/signoff-layout

# the ECO layout: frozen items, placement, macros, supplies, routes and slack
eco-layout-checks: $(ECO_BUILD)/9_final.def
	$(SIGNOFF) run $(ECO_CONFIG) --only frozen,placement,macros,grid,routing,slack --out build/signoff-eco-layout

# the project's own checks on the routed layout of each revision
base-checks: $(FLOW_BUILD)/9_final.def
	$(MAKE) check-floorplan scan-shift ring-flops reset-x CHECK_DEF=$(FLOW_BUILD)/9_final.def SCAN_DEF=$(FLOW_BUILD)/9_final.def \
		RING_PLACED=$(FLOW_BUILD)/9_final.def RESET_X_NETLIST=$(FLOW_BUILD)/9_final.v

eco-checks: $(ECO_BUILD)/9_final.def
	$(MAKE) check-floorplan CHECK_DEF=$(ECO_BUILD)/9_final.def
	$(MAKE) eco-scan-shift eco-macros check-pin-order
	$(MAKE) ring-flops RING_NETLIST=$(ECO_BUILD)/1_synth.v RING_PLACED=$(ECO_BUILD)/9_final.def
	$(MAKE) reset-x RTL_FILES="$(ECO_RTL_FILES)" RESET_X_NETLIST=$(ECO_BUILD)/9_final.v \
		RESET_X_BUILD=build/checks/eco_reset_x

# The whole sign-off of both revisions from their routed layouts, then the project's own checks
# on the same layouts. Every part runs, and the target fails if any part failed.
# (SIGNOFF_OPTIONS=--record renews runs/signoff.csv)
SIGNOFF_OPTIONS ?=
signoff: vectors final eco-vectors eco-final
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_OPTIONS) --out build/signoff/combiner || status=1; \
	$(MAKE) base-checks || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_OPTIONS) --out build/signoff/combiner-eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
