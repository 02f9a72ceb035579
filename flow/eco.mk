ECO_BUILD ?= build/eco/flow
ECO_SOURCE ?= build/eco/src
ECO_THREADS ?= 4
ECO_START = $(FLOW_BUILD)/9_final.odb
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))

# the stages of the base flow, kept in ECO_BUILD
eco_stage = $(let FLOW_BUILD,$(ECO_BUILD),$(call stage,$(1),$(2),$(3),$(4),$(5)))

# every layout step of the ECO sees the ECO's folder and the base's
ECO_LAYOUT = FLOW_BUILD=$(ECO_BUILD) ECO_BASE_BUILD=$(FLOW_BUILD) ECO_THREADS=$(ECO_THREADS) $(LAYOUT) $(LAYOUT_LOG)

.PHONY: eco-synth eco-patch eco-scan eco-place eco-route eco-final eco-layout

eco-synth: $(ECO_BUILD)/1_synth.v
eco-patch: $(ECO_BUILD)/2_patch.odb
eco-scan: $(ECO_BUILD)/3_scan.odb
eco-place: $(ECO_BUILD)/5_place.odb
eco-route: $(ECO_BUILD)/8_route.odb
eco-final: $(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.gds $(ECO_BUILD)/1_synth.v
eco-layout: eco-final

# synthesis of the patched RTL, with the base's script and settings
# Sign-off and the equivalence check read it. The metal-only ECO does not, so eco-final asks for
# it.
$(ECO_BUILD)/1_synth.v: eco-source stage-inputs
	$(call eco_stage,1_synth,$(ECO_RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(TECH_LEF) $(STDCELL_LEF) \
		$(MACRO_LEFS) $(STDCELL_LIB) $(MACRO_LIBS),$@,$(SYNTHESIS_VERSION), \
		mkdir -p $(ECO_BUILD)/reports && RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE=$(ECO_SOURCE)/rtl \
		SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_BUILD)/synth_stages SYNTH_REPORTS=$(ECO_BUILD)/reports \
		SYNTH_THREADS=$(ECO_THREADS) $(SYNTHESIS) > $(ECO_BUILD)/1_synth.log 2>&1)

# ECO_KIND is metal (the base's spare cells, with metal and vias only) or layout (new cells,
# legalized among the base's).
ECO_KIND ?= metal
ifeq ($(ECO_KIND),layout)

# changed cones, copied into the routed database
ECO_CONES = CONE_PROOF="$(CONE_PROOF)" PROOF_THREADS=$(ECO_THREADS) $(PYTHON) scripts/eco_cones.py
PATCH_OUTPUTS = $(addprefix $(ECO_BUILD)/,2_patch.odb 2_patch.def 2_patch_cones.txt 2_patch_nets.txt 2_patch.figures)
$(PATCH_OUTPUTS) &: $(ECO_START) $(ECO_START:.odb=.def) $(ECO_START:.odb=.v) $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v stage-inputs
	$(call eco_stage,2_patch,$(ECO_START) $(ECO_START:.odb=.def) $(ECO_START:.odb=.v) $(FLOW_BUILD)/1_synth.v \
		$(ECO_BUILD)/1_synth.v scripts/eco_cones.py $(CONE_PROOF_FILES) flow/eco_patch.tcl flow/eco_common.tcl \
		$(FLOW_SCRIPTS) $(LAYOUT_VIEWS),$(PATCH_OUTPUTS),$(LAYOUT_VERSION); $(CONE_PROOF_VERSION), \
		$(ECO_CONES) $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_START:.odb=.v) $(ECO_START:.odb=.def) \
		$(ECO_BUILD)/2_patch_cones.txt $(STDCELL_LIB) $(STDCELL_LEF) $(MACRO_LEFS) > $(ECO_BUILD)/2_patch_cones.log 2>&1 && \
		$(ECO_LAYOUT) $(ECO_BUILD)/2_patch.log flow/eco_patch.tcl)

# scan and clock pins of the new flops
SCAN_OUTPUTS = $(addprefix $(ECO_BUILD)/,3_scan.odb 3_scan.def chains.txt 3_scan_nets.txt)
$(SCAN_OUTPUTS) &: $(ECO_BUILD)/2_patch.odb stage-inputs
	$(call eco_stage,3_scan,$(ECO_BUILD)/2_patch.odb $(ECO_BUILD)/2_patch_cones.txt $(FLOW_BUILD)/chains.txt \
		flow/eco_scan.tcl flow/eco_common.tcl $(FLOW_SCRIPTS) $(LAYOUT_VIEWS),$(SCAN_OUTPUTS),$(LAYOUT_VERSION), \
		$(ECO_LAYOUT) $(ECO_BUILD)/3_scan.log flow/eco_scan.tcl)

# legal places for the new and resized cells, the rest locked
ECO_PLACE_OUTPUTS = $(addprefix $(ECO_BUILD)/,5_place.odb 5_place.def 5_place_nets.txt 5_place_timing.rpt)
$(ECO_PLACE_OUTPUTS) &: $(ECO_BUILD)/3_scan.odb stage-inputs
	$(call eco_stage,5_place,$(ECO_BUILD)/3_scan.odb $(ECO_BUILD)/2_patch_nets.txt $(ECO_BUILD)/3_scan_nets.txt \
		flow/eco_place.tcl flow/eco_common.tcl $(FLOW_SDC) $(FLOW_SCRIPTS) $(LAYOUT_VIEWS),$(ECO_PLACE_OUTPUTS),$(LAYOUT_VERSION), \
		$(ECO_LAYOUT) $(ECO_BUILD)/5_place.log flow/eco_place.tcl)

else

# metal-only: the patch built from the base's spare cells, on nets of the base proved to carry
# what it reads
SPARE_NETS = $(ECO_BUILD)/2_spare_nets.txt
$(SPARE_NETS): $(ECO_START:.odb=.v) stage-inputs
	$(call eco_stage,2_spare_nets,$(ECO_START:.odb=.v) scripts/eco_spare_nets.py scripts/eco_cones.py $(STDCELL_LIB) \
		$(STDCELL_LEF) $(MACRO_LEFS),$@,$(PYTHON) --version, \
		$(PYTHON) scripts/eco_spare_nets.py $(ECO_START:.odb=.v) 6 $@ $(STDCELL_LIB) $(STDCELL_LEF) $(MACRO_LEFS) \
		> $(ECO_BUILD)/2_spare_nets.log 2>&1)

SPARES_OUTPUTS = $(addprefix $(ECO_BUILD)/,2_spares.odb 2_spares.def 2_spares_nets.txt 2_spares_used.txt 2_spares_registers.txt \
	chains.txt)
$(SPARES_OUTPUTS) &: $(ECO_START) $(SPARE_NETS) stage-inputs
	$(call eco_stage,2_spares,$(ECO_START) $(SPARE_NETS) $(FLOW_BUILD)/chains.txt flow/eco_spares.tcl flow/eco_common.tcl \
		$(FLOW_SCRIPTS) $(LAYOUT_VIEWS),$(SPARES_OUTPUTS),$(LAYOUT_VERSION), \
		$(ECO_LAYOUT) $(ECO_BUILD)/2_spares.log flow/eco_spares.tcl)

endif

# routes of the changed nets
ECO_ROUTE_START = $(if $(filter metal,$(ECO_KIND)),2_spares,5_place)
ECO_ROUTE_OUTPUTS = $(addprefix $(ECO_BUILD)/,8_route.odb 8_route.def)
$(ECO_ROUTE_OUTPUTS) &: $(ECO_BUILD)/$(ECO_ROUTE_START).odb stage-inputs
	$(call eco_stage,8_route,$(ECO_BUILD)/$(ECO_ROUTE_START).odb $(ECO_BUILD)/$(ECO_ROUTE_START)_nets.txt flow/eco_route.tcl \
		flow/eco_common.tcl $(FLOW_SDC) $(FLOW_SCRIPTS) $(LAYOUT_VIEWS),$(ECO_ROUTE_OUTPUTS),$(LAYOUT_VERSION), \
		ECO_ROUTE_START=$(ECO_ROUTE_START) $(ECO_LAYOUT) $(ECO_BUILD)/8_route.log flow/eco_route.tcl)

# the base's final step on the ECO's routes
ECO_FINAL_OUTPUTS = $(addprefix $(ECO_BUILD)/,9_final.odb 9_final.def 9_final.v 9_final_timing.rpt 9_final_clocks.rpt)
$(ECO_FINAL_OUTPUTS) &: $(ECO_BUILD)/8_route.odb stage-inputs
	$(call eco_stage,9_final,$(ECO_BUILD)/8_route.odb flow/eco_final.tcl flow/eco_common.tcl flow/final.tcl scripts/clock_report.tcl \
		$(FLOW_SDC) $(FLOW_SCRIPTS) $(LAYOUT_VIEWS) $(PLATFORM_VIEWS)/rcx_patterns.rules,$(ECO_FINAL_OUTPUTS), \
		$(LAYOUT_VERSION),$(ECO_LAYOUT) $(ECO_BUILD)/9_final.log flow/eco_final.tcl)

$(ECO_BUILD)/9_final.gds: $(ECO_BUILD)/9_final.def stage-inputs
	$(call eco_stage,9_gds,$< flow/gds.py $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(CELL_GDS) \
		$(PLATFORM_VIEWS)/sg13g2.map,$@,klayout -v, \
		klayout -zz -r flow/gds.py -rd routed=$< -rd gds=$@ -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
		-rd cells="$(CELL_GDS)" -rd map=$(PLATFORM_VIEWS)/sg13g2.map -rd top=$(DESIGN_TOP) \
		> $(ECO_BUILD)/9_gds.log 2>&1)

# scan shift simulation of the ECO's chains
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_BUILD)/9_final.def
	$(MAKE) scan-shift SCAN_DEF=$(ECO_BUILD)/9_final.def SCAN_CHAINS=$(ECO_BUILD)/chains.txt \
		SCAN_BUILD=$(ECO_BUILD)/scan_shift

# masks of the metal spin: the GDS layers that differ from the base's, with the base's grid,
# cells and pins held exactly
.PHONY: eco-masks test-eco-masks
eco-masks: $(FLOW_BUILD)/9_final.gds $(ECO_BUILD)/9_final.gds
	$(PYTHON) scripts/def_sections.py $(FLOW_BUILD)/9_final.def $(ECO_BUILD)/9_final.def SPECIALNETS COMPONENTS PINS
	klayout -b -r scripts/mask_layers.py -rd base=$(FLOW_BUILD)/9_final.gds -rd revision=$(ECO_BUILD)/9_final.gds \
		-rd report=$(ECO_BUILD)/mask_layers.txt > $(ECO_BUILD)/mask_layers.log 2>&1
	@grep -E 'differs|mask_layers:' $(ECO_BUILD)/mask_layers.log

test-eco-masks: $(FLOW_BUILD)/9_final.def
	bash tests/mask_check/run.sh $(FLOW_BUILD)/9_final.def $(ECO_BUILD)/mask_check
