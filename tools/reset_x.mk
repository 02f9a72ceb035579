# four-state reset check of the RTL and the synthesized netlist
RESET_X_BUILD ?= build/checks/reset_x
RESET_X_NETLIST ?= $(FLOW_BUILD)/1_synth.v
RESET_X_THREADS ?= 4
RESET_X_BENCH = tb/reset_x_tb.sv

# The RTL instantiates kit cells and SRAMs too, so both runs take the cell and SRAM models that
# tools/scan.mk lists. Poppy starts every register at X. The cell models run without their
# specify blocks, and the SRAM models need FUNCTIONAL.
RESET_X_MODELS = $(STDCELL_MODELS) $(SRAM_MODELS)
RESET_X_OPTIONS = -nospecify -DFUNCTIONAL --threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS) --top
RESET_X_SIMULATE = $(SIMULATOR) $(RESET_X_OPTIONS)

# registers at 0 from the start, which the check must refuse
RESET_X_FROM_ZERO = $(SIMULATOR) --x-initial 0 $(RESET_X_OPTIONS)

.PHONY: reset-x test-reset-x

# both runs go ahead, and either one failing fails the target
reset-x:
	@status=0; \
	RESET_X_SIMULATE='$(RESET_X_SIMULATE)' $(PYTHON) scripts/reset_x rtl $(RESET_X_BUILD)/rtl \
		$(RESET_X_BENCH) $(RTL_FILES) $(RESET_X_MODELS) || status=1; \
	RESET_X_SIMULATE='$(RESET_X_SIMULATE)' $(PYTHON) scripts/reset_x netlist $(RESET_X_BUILD)/netlist \
		$(RESET_X_BENCH) $(RESET_X_NETLIST) $(RESET_X_MODELS) || status=1; \
	exit $$status

# Copies of the RTL and the netlist with an output flop that lost its reset must fail, and so
# must a run that starts with its registers at 0.
test-reset-x:
	RESET_X_SIMULATE='$(RESET_X_SIMULATE)' RESET_X_FROM_ZERO='$(RESET_X_FROM_ZERO)' \
	RESET_X_BUILD=$(RESET_X_BUILD) RESET_X_BENCH=$(RESET_X_BENCH) RESET_X_MODELS="$(RESET_X_MODELS)" \
	PYTHON=$(PYTHON) bash tests/reset_x/run.sh $(RESET_X_NETLIST) $(RTL_FILES)
