PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/combiner.toml
# core periods in ps that the bench vectors are made for, each in its own folder
VECTOR_PERIODS ?= 9009 8000

include flow/flow.mk
include flow/handoff.mk
include tools/equivalence.mk
include tools/scan.mk
include tools/reset_x.mk
include scripts/ring_flops.mk
include eco/eco.mk
include flow/eco.mk
include scripts/macro_placement.mk
include scripts/route_check.mk
include scripts/pin_order.mk
include scripts/power_breakdown.mk
include scripts/workload_activity.mk

.PHONY: all vectors model-test test-grades bench bench-125 eco-bench-125 early check-floorplan layout-checks eco-layout-checks base-checks eco-checks \
	placed-checks routed-checks equivalence-checks eco-equivalence-checks ci ci-eco signoff signoff-base \
	signoff-eco clean

all: trial

# bench vectors: scenarios, then the reference model
# close_delays came after the bench's scenarios were frozen, and revision eco's bench patch
# rewrites make_vectors.sh, so its vectors are made here
vectors: $(addprefix vectors-,$(VECTOR_PERIODS))

vectors-%:
	PYTHON=$(PYTHON) bash tests/cases/make_vectors.sh $*
	$(PYTHON) tests/cases/close_delays.py --core-period-ps $* build/vectors/$*/stimulus
	$(PYTHON) model/vectors.py --core-period-ps $* build/vectors/$*/stimulus build/vectors/$* close_delays

# At 9009 ps every vector file of both revisions is release 1.3's, whose sums
# tests/vectors/release_sums.sh made from the commit of its scenarios and model, apart from the
# runs named in RELEASE_LATER_RUNS.
RELEASE_LATER_RUNS =
.PHONY: vectors-release test-vectors-release
vectors-release: vectors-9009 eco-vectors-9009
	@status=0; \
	bash tests/vectors/compare.sh tests/vectors/release_1.3.sha256 build/vectors/9009 $(RELEASE_LATER_RUNS) || status=1; \
	bash tests/vectors/compare.sh tests/vectors/release_1.3_eco.sha256 $(ECO_VECTORS)/9009 $(RELEASE_LATER_RUNS) || status=1; \
	exit $$status

# a copy with one vector line changed must fail
test-vectors-release: vectors-9009
	PYTHON=$(PYTHON) RELEASE_LATER_RUNS="$(RELEASE_LATER_RUNS)" bash tests/vectors/run.sh

model-test:
	$(PYTHON) -m pytest -q tests/model

# the 125 MHz grade's design files differ from the 111 MHz ones in the core period alone
test-grades:
	PYTHON=$(PYTHON) bash tests/grades/run.sh

# design, bench, coverage and mutants on the RTL, with the locked limits
BENCH_CORES ?= $(shell nproc)
bench: vectors
	$(SIGNOFF) run $(CONFIG) -j $(BENCH_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# the bench of the 125 MHz grade, at 8 ns on the RTL of both revisions
bench-125: vectors
	$(SIGNOFF) run signoff/combiner-125.toml -j $(BENCH_CORES) --only lock,design,bench --out build/signoff-bench-125

eco-bench-125: eco-vectors
	$(SIGNOFF) run signoff/combiner-125-eco.toml -j $(ECO_BENCH_CORES) --only lock,design,bench \
		--out build/signoff-eco-bench-125

# constraints and taps on the placed layout
early: $(FLOW_BUILD)/5_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place.def --out build/signoff-early

check-floorplan: $(FLOW_BUILD)/5_place.odb
	$(CHECK_FLOORPLAN)

# CI runs its parts side by side in one make: the benches beside the base layout, then the base's
# checks beside the layout ECO and its checks. A part starts once the files that it reads are
# built, and every part that fails fails the run. A layout step or a sign-off layout check takes
# several GB, so six parts at a time stay well within the memory, and each bench gets 4 cores so
# that the layout keeps most of the machine.
CI_JOBS ?= 6
CI_PARTS = ci-eco layout-checks equivalence-checks test-floorplan-check routed-checks final placed-checks \
	early trial bench eco-bench model-test eco-model-test test-power-breakdown test-route-check test-grades \
	vectors-release test-vectors-release bench-125 eco-bench-125

ci:
	$(MAKE) -j $(CI_JOBS) --keep-going --output-sync=target --no-print-directory BENCH_CORES=4 $(CI_PARTS)

# The ECO and its sign-off checks are the longest path, so they run in a make of their own, in
# which each step takes the slot of the one before rather than waiting for a free one. Its
# synthesis runs beside the base layout.
ci-eco: $(FLOW_BUILD)/9_final.odb $(ECO_BUILD)/1_synth.v
	$(MAKE) eco-layout-checks eco-checks eco-equivalence-checks eco-final

# floorplan, scan and shift of the placed layout
placed-checks: $(FLOW_BUILD)/5_place.def
	$(MAKE) check-floorplan scan-shift test-scan-shift

# spares, ring flops, reset and pins of the routed layout
routed-checks: $(FLOW_BUILD)/9_final.def
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_BUILD)/9_final.def
	$(MAKE) ring-flops test-ring-flops RING_PLACED=$(FLOW_BUILD)/9_final.def
	$(MAKE) reset-x RESET_X_NETLIST=$(FLOW_BUILD)/9_final.v
	$(MAKE) test-reset-x
	$(MAKE) test-macro-placement test-pin-order

# The routed netlist is proved through the placed, stitched netlist of the same run: the placed
# one against the RTL, then the routed one against it with registers paired by name.
equivalence-checks: $(FLOW_BUILD)/9_final.def
	$(MAKE) equivalence NETLIST=$(FLOW_BUILD)/9_final.def EQUIVALENCE_VIA=$(FLOW_BUILD)/5_place.def
	$(MAKE) test-equivalence

eco-equivalence-checks: $(ECO_BUILD)/9_final.def
	$(MAKE) eco-equivalence
	$(MAKE) test-eco-equivalence

# Placement, macros, supplies and slack of the routed layout, with signoff/pending listing what
# may fail. Unrouted and open nets are taken from the routed layout and the router's wiring check
# of it, and router violations from the router's own check in the final step, instead of
# sign-off's routing check, which takes about 30 minutes a revision and stays in make signoff.
layout-checks: $(FLOW_BUILD)/9_final.def
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --only placement,macros,grid,slack --out build/signoff-layout || status=1; \
	$(call check_routes,$(FLOW_BUILD)/9_final.def,$(FLOW_BUILD)/9_final_drc.rpt,router-violations) || status=1; \
	exit $$status

# the ECO layout: frozen items, placement, macros, supplies, slack and the router's results
eco-layout-checks: $(ECO_BUILD)/9_final.def
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --only frozen,placement,macros,grid,slack --out build/signoff-eco-layout || status=1; \
	$(call check_routes,$(ECO_BUILD)/9_final.def,$(ECO_BUILD)/9_final_drc.rpt,eco-router-violations) || status=1; \
	exit $$status

# the project's own checks on the routed layout of each revision
base-checks: $(FLOW_BUILD)/9_final.def
	$(MAKE) check-floorplan scan-shift ring-flops reset-x CHECK_DEF=$(FLOW_BUILD)/9_final.def SCAN_DEF=$(FLOW_BUILD)/9_final.def \
		RING_PLACED=$(FLOW_BUILD)/9_final.def RESET_X_NETLIST=$(FLOW_BUILD)/9_final.v

eco-checks: $(ECO_BUILD)/9_final.def
	$(MAKE) check-floorplan CHECK_DEF=$(ECO_BUILD)/9_final.def CHECK_SPARES_USED=1
	$(MAKE) eco-scan-shift eco-macros check-pin-order eco-masks test-eco-masks
	$(MAKE) ring-flops RING_NETLIST=$(ECO_BUILD)/1_synth.v RING_PLACED=$(ECO_BUILD)/9_final.def \
		RING_RENAMES=$(if $(filter metal,$(ECO_KIND)),$(ECO_BUILD)/2_spares_registers.txt)
	$(MAKE) reset-x RTL_FILES="$(ECO_RTL_FILES)" RESET_X_NETLIST=$(ECO_BUILD)/9_final.v \
		RESET_X_BUILD=build/checks/eco_reset_x

# The whole sign-off of both revisions from their routed layouts, then the project's own checks
# on the same layouts. Every part runs, and the target fails if any part failed.
# Each revision's sign-off holds up to 14 GB in its own process, beside its tools; two side by
# side ran out of this machine's 47 GB once another job started, so they run one after the
# other unless SIGNOFF_PARALLEL=2. Side by side, revision eco's starts two minutes after the
# base's, so that the two never renew runs/signoff.csv at the same moment.
# (SIGNOFF_OPTIONS=--record renews runs/signoff.csv)
SIGNOFF_OPTIONS ?=
SIGNOFF_PARALLEL ?= 1
signoff: vectors final eco-vectors eco-final
	$(MAKE) -j $(SIGNOFF_PARALLEL) --keep-going signoff-base signoff-eco

signoff-base:
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_OPTIONS) --out build/signoff/combiner || status=1; \
	$(MAKE) base-checks || status=1; \
	exit $$status

signoff-eco:
	@status=0; \
	[ "$(SIGNOFF_PARALLEL)" = 1 ] || sleep 120; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_OPTIONS) --out build/signoff/combiner-eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
