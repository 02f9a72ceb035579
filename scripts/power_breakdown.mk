# power of a sign-off run by unit and kind, and its register groups
POWER_RUN ?= build/signoff/combiner
POWER_BUILD ?= build/power
POWER_REPORT = $(POWER_BUILD)/$(notdir $(patsubst %/,%,$(POWER_RUN))).rst

.PHONY: power-breakdown test-power-breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --output $(POWER_REPORT) $(POWER_RUN)
	@echo "written $(POWER_REPORT)"

# small typed-in runs, one of them with a line that cannot be read
test-power-breakdown:
	POWER_BUILD=$(POWER_BUILD) PYTHON=$(PYTHON) bash tests/power_breakdown/run.sh
