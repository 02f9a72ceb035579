# scan shift simulation of the stitched layout
SCAN_BUILD ?= build/scan_shift
SCAN_DEF ?= $(FLOW_BUILD)/5_place.def
SCAN_CHAINS ?= $(FLOW_BUILD)/chains.txt
SCAN_THREADS ?= 4

STDCELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SRAM_MODELS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/verilog/$(m).v) \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_MODELS = $(STDCELL_MODELS) $(SRAM_MODELS)

# Poppy runs the kit's models in four states from X. Their specify blocks are left out, and the
# SRAM models need FUNCTIONAL. scripts/scan_shift appends the top and the sources.
SCAN_SIMULATE = $(SIMULATOR) -nospecify -DFUNCTIONAL --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --top

.PHONY: scan-shift test-scan-shift

scan-shift:
	@mkdir -p $(SCAN_BUILD)
	PLACED_DEF=$(SCAN_DEF) PLACED_NETLIST=$(SCAN_BUILD)/$(DESIGN_TOP).v \
		openroad -no_init -threads $(SCAN_THREADS) -exit flow/netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 || \
		{ tail -5 $(SCAN_BUILD)/netlist.log; exit 1; }
	SCAN_SIMULATE='$(SCAN_SIMULATE)' scripts/scan_shift $(SCAN_BUILD)/$(DESIGN_TOP).v $(SCAN_CHAINS) \
		$(SCAN_BUILD)/shift $(SCAN_MODELS)

# a copy of the netlist with one chain broken must fail
test-scan-shift: scan-shift
	SCAN_SIMULATE='$(SCAN_SIMULATE)' SCAN_NETLIST=$(SCAN_BUILD)/$(DESIGN_TOP).v SCAN_CHAINS=$(SCAN_CHAINS) \
	SCAN_BUILD=$(SCAN_BUILD) SCAN_MODELS="$(SCAN_MODELS)" bash tests/scan_shift/run.sh
