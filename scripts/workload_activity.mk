# Activity of the testbench's workload for the layout's power reports, from Verilator traces of
# the RTL and of the synthesized netlist. scripts/workload_activity.tcl applies either file.
WORKLOAD_BUILD ?= build/workload
WORKLOAD_THREADS ?= 4
WORKLOAD_NETLIST ?= $(FLOW_BUILD)/1_synth.v
WORKLOAD_PERIOD ?= $(CORE_PERIOD_NS)
WORKLOAD_VECTORS := build/vectors/$(shell $(PYTHON) -c 'print(round($(WORKLOAD_PERIOD) * 1000))')
WORKLOAD_LIBERTY = $(foreach lib,$(STDCELL_LIB) $(MACRO_LIBS),--liberty $(lib))
WORKLOAD_BENCH = tb/combiner_tb.sv scripts/workload_trace.sv $(wildcard $(WORKLOAD_VECTORS)/workload.*)
WORKLOAD_SCRIPTS = scripts/cell_models.py scripts/workload_activity.py
# The trace set-up of a netlist comes as a few very large functions, which took the compiler most
# of an hour at its default -Os and take two minutes at -O0.
WORKLOAD_VERILATOR = verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL --x-initial unique --x-assign unique --top-module combiner_tb -o bench \
	-j $(WORKLOAD_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: workload-activity workload-activity-netlist

workload-activity: $(WORKLOAD_BUILD)/rtl/activity.tcl
workload-activity-netlist: $(WORKLOAD_BUILD)/netlist/activity.tcl

# $(call workload_run,FOLDER,SOURCES,VERILATOR OPTIONS)
# The bench runs from the repository's root, where it finds the vectors of its period under
# build/vectors. A run that does not end in BENCH PASS leaves no activity file.
define workload_run
	@mkdir -p $(1)
	@test -f $(WORKLOAD_VECTORS)/workload.info || $(MAKE) vectors-$(notdir $(WORKLOAD_VECTORS))
	$(PYTHON) scripts/cell_models.py $(WORKLOAD_LIBERTY) --output $(1)/workload_cells.sv $(2)
	$(WORKLOAD_VERILATOR) --Mdir $(1)/obj $(3) $(SRAM_MODELS) $(1)/workload_cells.sv $(2) $(filter %.sv,$(WORKLOAD_BENCH)) \
		> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(WORKLOAD_PERIOD) +trace=$(1)/workload.saif \
		> $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(1)/run.log || { tail -20 $(1)/run.log; exit 1; }
	$(PYTHON) scripts/workload_activity.py --scope combiner_tb/dut --period $(WORKLOAD_PERIOD) \
		--output $(1)/activity.tcl $(1)/workload.saif
endef

# registers, clock gates and SRAM pins, by RTL name
$(WORKLOAD_BUILD)/rtl/activity.tcl: $(RTL_FILES) $(WORKLOAD_BENCH) $(WORKLOAD_SCRIPTS)
	$(call workload_run,$(@D),$(RTL_FILES))

# every net of the synthesized netlist, which the layout keeps on most drivers
$(WORKLOAD_BUILD)/netlist/activity.tcl: $(WORKLOAD_NETLIST) $(WORKLOAD_BENCH) $(WORKLOAD_SCRIPTS) scripts/workload_trace.vlt
	$(call workload_run,$(@D),$(WORKLOAD_NETLIST),scripts/workload_trace.vlt)
