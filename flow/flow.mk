include tools/flow.mk

DESIGN_TOP ?= combiner
DESIGN_PARAMETERS ?= LINES=6
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE ?= rtl
FLOW_BUILD ?= build/flow

PLATFORM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

FUNC_SDC = $(addprefix constraints/func/,clocks.sdc mode.sdc environment.sdc group_ports.sdc \
	serializer_ports.sdc ring_ports.sdc test_reset_ports.sdc crossings.sdc coefficients.sdc)
# the layout leaves scan_en free, so shift paths are timed and repaired too
FLOW_SDC = $(patsubst constraints/func/mode.sdc,constraints/flow/mode.sdc,$(FUNC_SDC))

export DESIGN_TOP DESIGN_PARAMETERS RTL_FILES RTL_INCLUDE FLOW_BUILD FLOW_SDC
export SDC_FILES = $(FLOW_SDC)
export SYNTH_NETLIST = $(FLOW_BUILD)/1_synth.v
export SYNTH_STAGES = $(FLOW_BUILD)/synth_stages
export SYNTH_REPORTS = $(FLOW_BUILD)/reports
export SYNTH_THREADS
export STDCELL_LIB = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LIBS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export TECH_LEF = $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef
export STDCELL_LEF = $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lef/$(m).lef)

# the views that flow/views.tcl names
FAST_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
LAYOUT_VIEWS = $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(STDCELL_LIB) $(MACRO_LIBS) $(FAST_LIBS) \
	$(PLATFORM_VIEWS)/setRC.tcl
FLOW_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/views.tcl

# Stages are keyed by content, never by file dates. After a good run a stage keeps the sha256
# of its command, its tool's version and every input file in NAME.sha256, and it runs again
# only when that list changes or an output is missing. A checkout laid anew over a kept build/
# therefore redoes nothing.
# $(call stage,NAME,INPUT FILES,OUTPUTS,VERSION COMMAND,COMMAND)
define stage
	@mkdir -p $(FLOW_BUILD)
	@{ echo '$(subst ','\'',$(5) $(DESIGN_TOP) $(DESIGN_PARAMETERS) $(RTL_INCLUDE))'; \
		$(4); sha256sum $(2); } > $(FLOW_BUILD)/$(1).sha256.new
	@if cmp -s $(FLOW_BUILD)/$(1).sha256.new $(FLOW_BUILD)/$(1).sha256 && \
		( for output in $(3); do test -e $$output || exit 1; done ); then \
		rm $(FLOW_BUILD)/$(1).sha256.new; \
		echo "$(1): inputs unchanged since the last run, kept"; \
	else \
		rm -f $(FLOW_BUILD)/$(1).sha256; \
		echo '$(subst ','\'',$(5))'; \
		$(5) && mv $(FLOW_BUILD)/$(1).sha256.new $(FLOW_BUILD)/$(1).sha256; \
	fi
endef

# the floorplan and scan check, on the placed layout
CHECK_FLOORPLAN = CHECK_DEF=$(FLOW_BUILD)/5_place.def CHECK_GLOBAL_DEF=$(FLOW_BUILD)/5_1_global_place.def \
	openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: synth floorplan place trial test-floorplan-check stage-inputs

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_place.odb
trial: runs/trial_placement.png $(FLOW_BUILD)/5_place_slow.rpt

# Every stage target is remade on each call, and the stage itself decides whether to run.
stage-inputs:

$(FLOW_BUILD)/1_synth.v: stage-inputs
	$(call stage,1_synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(TECH_LEF) $(STDCELL_LEF) \
		$(MACRO_LEFS) $(STDCELL_LIB) $(MACRO_LIBS),$@,$(SYNTHESIS_VERSION), \
		mkdir -p $(FLOW_BUILD)/reports && $(SYNTHESIS) > $(FLOW_BUILD)/1_synth.log 2>&1)

$(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/2_floorplan.def &: $(FLOW_BUILD)/1_synth.v stage-inputs
	$(call stage,2_floorplan,$< flow/floorplan.tcl flow/segments.tcl $(FLOW_SDC) $(FLOW_SCRIPTS) \
		$(LAYOUT_VIEWS),$(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/2_floorplan.def,$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl)

$(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/3_scan.def $(FLOW_BUILD)/3_scan_segments.txt &: $(FLOW_BUILD)/2_floorplan.odb stage-inputs
	$(call stage,3_scan,$< flow/scan.tcl flow/segments.tcl $(FLOW_SCRIPTS) $(LAYOUT_VIEWS), \
		$(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/3_scan.def $(FLOW_BUILD)/3_scan_segments.txt,$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/3_scan.log flow/scan.tcl)

$(FLOW_BUILD)/4_pdn.odb $(FLOW_BUILD)/4_pdn.def &: $(FLOW_BUILD)/3_scan.odb stage-inputs
	$(call stage,4_pdn,$< flow/pdn.tcl $(FLOW_SCRIPTS) $(LAYOUT_VIEWS), \
		$(FLOW_BUILD)/4_pdn.odb $(FLOW_BUILD)/4_pdn.def,$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/4_pdn.log flow/pdn.tcl)

PLACE_OUTPUTS = $(addprefix $(FLOW_BUILD)/,5_place.odb 5_place.def 5_1_global_place.def 5_place_slow.rpt)
$(PLACE_OUTPUTS) &: $(FLOW_BUILD)/4_pdn.odb stage-inputs
	$(call stage,5_place,$< flow/place.tcl $(FLOW_SDC) $(FLOW_SCRIPTS) $(LAYOUT_VIEWS), \
		$(PLACE_OUTPUTS),$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/5_place.log flow/place.tcl)

# the picture, coloured by unit, from the placed DEF
runs/trial_placement.png: $(FLOW_BUILD)/5_place.def stage-inputs
	$(call stage,picture,$< flow/picture.py $(STDCELL_LEF) $(MACRO_LEFS),$@,klayout -v, \
		mkdir -p runs && klayout -zz -r flow/picture.py -rd placed=$< -rd png=$@ \
		-rd lefs="$(STDCELL_LEF) $(MACRO_LEFS)" > $(FLOW_BUILD)/picture.log 2>&1)

test-floorplan-check: $(FLOW_BUILD)/5_place.odb
	FLOW_BUILD=$(FLOW_BUILD) bash tests/floorplan_check/run.sh
