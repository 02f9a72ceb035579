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
# the layout leaves scan_en and scan_mode free, so shift paths are timed and repaired too
FLOW_SDC = $(filter-out constraints/func/mode.sdc,$(FUNC_SDC))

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

FLOW_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/views.tcl

# the floorplan and scan check, on the placed layout
CHECK_FLOORPLAN = CHECK_DEF=$(FLOW_BUILD)/5_place.def CHECK_GLOBAL_DEF=$(FLOW_BUILD)/5_1_global_place.def \
	openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: synth floorplan place trial test-floorplan-check

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_place.odb
trial: runs/trial_placement.png $(FLOW_BUILD)/5_place_slow.rpt

$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(FLOW_BUILD)/reports
	$(SYNTHESIS) > $(FLOW_BUILD)/1_synth.log 2>&1

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SDC) $(FLOW_SCRIPTS)
	$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_SCRIPTS)
	$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/3_scan.log flow/scan.tcl

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/4_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/5_place.def $(FLOW_BUILD)/5_place_slow.rpt $(FLOW_BUILD)/5_1_global_place.def &: $(FLOW_BUILD)/4_pdn.odb flow/place.tcl $(FLOW_SDC) $(FLOW_SCRIPTS)
	$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/5_place.log flow/place.tcl

# OpenROAD draws the picture, from the DEF
runs/trial_placement.png: $(FLOW_BUILD)/5_place.odb flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/5_place.def PICTURE=$@ \
		openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

test-floorplan-check: $(FLOW_BUILD)/5_place.odb
	FLOW_BUILD=$(FLOW_BUILD) bash tests/floorplan_check/run.sh
