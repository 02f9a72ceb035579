ECO_SOURCE ?= build/eco/src
ECO_VECTORS = build/eco/vectors
ECO_CONFIG = signoff/combiner-eco.toml
ECO_PATCHES = $(foreach part,rtl model bench doc,$(wildcard eco/$(part).patch))
ECO_BENCH_CORES ?= 4

.PHONY: eco-source eco-vectors eco-model-test eco-bench

# The copy is laid again only when a base file or a patch has changed, or when it is missing, so
# the makes of a parallel run find it kept and never lay it anew under a bench that reads it.
# Each patch must apply to the committed base files exactly, so no fuzz is allowed and a reject
# stops the build. Python caches are left out, since a model test may write them meanwhile.
ECO_BASE_FILES = $(shell find rtl model tb tests doc \( -name __pycache__ -o -name .pytest_cache \) -prune \
	-o -type f -print | LC_ALL=C sort)

eco-source:
	$(let FLOW_BUILD,$(patsubst %/,%,$(dir $(ECO_SOURCE))),$(call stage,source,$(ECO_BASE_FILES) $(ECO_PATCHES), \
		$(ECO_SOURCE),patch --version, \
		rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp --parents $(ECO_BASE_FILES) $(ECO_SOURCE) && \
		for patch in $(ECO_PATCHES); do \
			echo "applying $$patch"; \
			patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -d $(ECO_SOURCE) < $$patch || exit 1; \
		done))

# Vectors take about 20 s for each core period, so they are made again only when the patched
# model or scenarios change, or when a run's files are missing.
eco-vectors: $(addprefix eco-vectors-,$(VECTOR_PERIODS))

eco-vectors-%: eco-source
	@mkdir -p $(ECO_VECTORS)/$*
	@{ $(PYTHON) --version; cd $(ECO_SOURCE) && find model tests/cases -type f \( -name '*.py' -o -name '*.sh' \) \
		| LC_ALL=C sort | xargs sha256sum; } > $(ECO_VECTORS)/$*/inputs.sha256.new
	@runs=$$(sed -n 's/^runs="\(.*\)"$$/\1/p' $(ECO_SOURCE)/tests/cases/make_vectors.sh); \
	present=yes; \
	for run in $$runs; do \
		for suffix in core ring info; do test -e $(ECO_VECTORS)/$*/$$run.$$suffix || present=no; done; \
	done; \
	test -e $(ECO_VECTORS)/$*/core_period || present=no; \
	if [ -n "$$runs" ] && [ $$present = yes ] && cmp -s $(ECO_VECTORS)/$*/inputs.sha256.new $(ECO_VECTORS)/$*/inputs.sha256; then \
		rm $(ECO_VECTORS)/$*/inputs.sha256.new; \
		echo "eco-vectors: model and scenarios unchanged, $* ps kept"; \
	else \
		rm -f $(ECO_VECTORS)/$*/inputs.sha256; \
		PYTHON=$(PYTHON) bash $(ECO_SOURCE)/tests/cases/make_vectors.sh $* $(CURDIR)/$(ECO_VECTORS) && \
		mv $(ECO_VECTORS)/$*/inputs.sha256.new $(ECO_VECTORS)/$*/inputs.sha256; \
	fi

eco-model-test: eco-source
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q tests/model

# design, bench, coverage and mutants of revision eco, with the locked limits of the base
eco-bench: eco-vectors
	$(SIGNOFF) run $(ECO_CONFIG) -j $(ECO_BENCH_CORES) --only design,bench,coverage,mutants --out build/signoff-eco-bench
