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
FLOW_SDC = $(patsubst constraints/func/mode.sdc,constraints/flow/mode.sdc,$(FUNC_SDC)) \
	constraints/flow/scan_ports.sdc

# The constraints read the core period of the grade being built. It is part of every stage's
# record, so a build folder made at another period is never kept.
ifeq ($(origin CORE_PERIOD_NS),undefined)
CORE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
endif

export DESIGN_TOP DESIGN_PARAMETERS RTL_FILES RTL_INCLUDE FLOW_BUILD FLOW_SDC FLOW_HOOKS CORE_PERIOD_NS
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
# Makes that run side by side take a lock on the stage for the whole check and run, so a second
# one waits and then finds the stage kept rather than running it again over the first.
# $(call stage,NAME,INPUT FILES,OUTPUTS,VERSION COMMAND,COMMAND)
define stage
	@mkdir -p $(FLOW_BUILD) && exec 9> $(FLOW_BUILD)/$(1).lock && flock 9 && \
	{ echo '$(subst ','\'',$(5) $(DESIGN_TOP) $(DESIGN_PARAMETERS) $(RTL_INCLUDE) $(CORE_PERIOD_NS))'; \
		$(4); sha256sum $(2); } > $(FLOW_BUILD)/$(1).sha256.new && \
	if cmp -s $(FLOW_BUILD)/$(1).sha256.new $(FLOW_BUILD)/$(1).sha256 && \
		( for output in $(3); do test -e $$output || exit 1; done ); then \
		rm $(FLOW_BUILD)/$(1).sha256.new; \
		echo "$(1): inputs unchanged since the last run, kept"; \
	else \
		rm -f $(FLOW_BUILD)/$(1).sha256; \
		echo '$(subst ','\'',$(5))'; \
		( $(5) ) && mv $(FLOW_BUILD)/$(1).sha256.new $(FLOW_BUILD)/$(1).sha256; \
	fi
endef

# the floorplan and scan check, on the placed layout
CHECK_DEF ?= $(FLOW_BUILD)/5_place.def
CHECK_GLOBAL_DEF ?= $(FLOW_BUILD)/5_1_global_place.def
# a layout of revision eco may use spares (CHECK_SPARES_USED=1)
CHECK_SPARES_USED ?= 0
CHECK_FLOORPLAN = CHECK_DEF=$(CHECK_DEF) CHECK_GLOBAL_DEF=$(CHECK_GLOBAL_DEF) CHECK_SPARES_USED=$(CHECK_SPARES_USED) \
	openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: synth floorplan place clock global-route route final trial path-groups test-floorplan-check stage-inputs

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_place.odb
clock: $(FLOW_BUILD)/6_clock.odb
global-route: $(FLOW_BUILD)/7_global_route.odb
route: $(FLOW_BUILD)/8_route.odb
final: $(FLOW_BUILD)/9_final.odb $(FLOW_BUILD)/9_final.gds $(FLOW_BUILD)/10_power.figures runs/congestion.png \
	runs/layout.png
trial: runs/trial_placement.png $(FLOW_BUILD)/5_place_timing.rpt

# Every stage target is remade on each call, and the stage itself decides whether to run.
stage-inputs:

$(FLOW_BUILD)/1_synth.v: stage-inputs
	$(call stage,1_synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(TECH_LEF) $(STDCELL_LEF) \
		$(MACRO_LEFS) $(STDCELL_LIB) $(MACRO_LIBS),$@,$(SYNTHESIS_VERSION), \
		mkdir -p $(FLOW_BUILD)/reports && $(SYNTHESIS) > $(FLOW_BUILD)/1_synth.log 2>&1)

$(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/2_floorplan.def &: $(FLOW_BUILD)/1_synth.v stage-inputs
	$(call stage,2_floorplan,$< flow/floorplan.tcl flow/segments.tcl flow/pins.tcl $(FLOW_SDC) $(FLOW_SCRIPTS) \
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

# The scan chains are stitched in this stage once flow/stitch.tcl exists.
STITCH = $(wildcard flow/stitch.tcl)
PLACE_OUTPUTS = $(addprefix $(FLOW_BUILD)/,5_place.odb 5_place.def 5_1_global_place.def 5_place_timing.rpt)
$(PLACE_OUTPUTS) &: $(FLOW_BUILD)/4_pdn.odb stage-inputs
	$(call stage,5_place,$< $(FLOW_BUILD)/3_scan_segments.txt flow/place.tcl $(STITCH) $(FLOW_SDC) \
		$(FLOW_SCRIPTS) $(LAYOUT_VIEWS), \
		$(PLACE_OUTPUTS) $(if $(STITCH),$(FLOW_BUILD)/chains.txt),$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/5_place.log flow/place.tcl)

CLOCK_OUTPUTS = $(addprefix $(FLOW_BUILD)/,6_clock.odb 6_clock.def 6_clock_timing.rpt 6_clock_clocks.rpt)
$(CLOCK_OUTPUTS) &: $(FLOW_BUILD)/5_place.odb stage-inputs
	$(call stage,6_clock,$< flow/clock.tcl flow/trees.tcl scripts/clock_report.tcl $(FLOW_SDC) \
		$(FLOW_SCRIPTS) $(LAYOUT_VIEWS),$(CLOCK_OUTPUTS),$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/6_clock.log flow/clock.tcl)

GLOBAL_ROUTE_OUTPUTS = $(addprefix $(FLOW_BUILD)/,7_global_route.odb 7_global_route.def \
	7_global_route_timing.rpt 7_global_route_congestion.txt)
$(GLOBAL_ROUTE_OUTPUTS) &: $(FLOW_BUILD)/6_clock.odb stage-inputs
	$(call stage,7_global_route,$< flow/route.tcl flow/spares.tcl $(wildcard $(FLOW_HOOKS)/route_plan.tcl) $(FLOW_SDC) \
		$(FLOW_SCRIPTS) $(LAYOUT_VIEWS),$(GLOBAL_ROUTE_OUTPUTS),$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/7_global_route.log flow/route.tcl)

ROUTE_OUTPUTS = $(addprefix $(FLOW_BUILD)/,8_route.odb 8_route.def)
$(ROUTE_OUTPUTS) &: $(FLOW_BUILD)/7_global_route.odb stage-inputs
	$(call stage,8_route,$< flow/detail_route.tcl $(FLOW_SDC) $(FLOW_SCRIPTS) $(LAYOUT_VIEWS), \
		$(ROUTE_OUTPUTS),$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/8_route.log flow/detail_route.tcl)

FINAL_OUTPUTS = $(addprefix $(FLOW_BUILD)/,9_final.odb 9_final.def 9_final.v 9_final_timing.rpt 9_final_clocks.rpt)
$(FINAL_OUTPUTS) &: $(FLOW_BUILD)/8_route.odb stage-inputs
	$(call stage,9_final,$< flow/final.tcl scripts/clock_report.tcl $(FLOW_SDC) $(FLOW_SCRIPTS) \
		$(LAYOUT_VIEWS) $(PLATFORM_VIEWS)/rcx_patterns.rules,$(FINAL_OUTPUTS),$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/9_final.log flow/final.tcl)

# GDS of the block: the routed DEF with the kit's layouts of the cells and the SRAMs
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach m,$(MACROS),$(SRAM_VIEWS)/gds/$(m).gds)
$(FLOW_BUILD)/9_final.gds: $(FLOW_BUILD)/9_final.def stage-inputs
	$(call stage,9_gds,$< flow/gds.py $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(CELL_GDS) \
		$(PLATFORM_VIEWS)/sg13g2.map,$@,klayout -v, \
		klayout -zz -r flow/gds.py -rd routed=$< -rd gds=$@ -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
		-rd cells="$(CELL_GDS)" -rd map=$(PLATFORM_VIEWS)/sg13g2.map -rd top=$(DESIGN_TOP) \
		> $(FLOW_BUILD)/9_gds.log 2>&1)

# static drop of the supply rails
$(FLOW_BUILD)/10_power.figures: $(FLOW_BUILD)/9_final.odb stage-inputs
	$(call stage,10_power,$< flow/power.tcl $(FLOW_SDC) $(FLOW_SCRIPTS) $(LAYOUT_VIEWS) \
		$(PLATFORM_VIEWS)/rcx_patterns.rules,$@,$(LAYOUT_VERSION), \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/10_power.log flow/power.tcl)

# the pictures of the routed layout: congestion, and the cells coloured by unit
runs/congestion.png: $(FLOW_BUILD)/7_global_route_congestion.txt stage-inputs
	$(call stage,congestion,$< flow/congestion.py,$@,klayout -v, \
		klayout -zz -r flow/congestion.py -rd grid=$< -rd png=$@ > $(FLOW_BUILD)/congestion.log 2>&1)

runs/layout.png: $(FLOW_BUILD)/9_final.def stage-inputs
	$(call stage,layout_picture,$< flow/layout_picture.py $(STDCELL_LEF) $(MACRO_LEFS),$@,klayout -v, \
		QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_picture.py -rd routed=$< \
		-rd lefs="$(STDCELL_LEF) $(MACRO_LEFS)" -rd png=$@ > $(FLOW_BUILD)/layout_picture.log 2>&1)

# the picture, coloured by unit, from the placed DEF
runs/trial_placement.png: $(FLOW_BUILD)/5_place.def stage-inputs
	$(call stage,picture,$< flow/picture.py $(STDCELL_LEF) $(MACRO_LEFS),$@,klayout -v, \
		mkdir -p runs && klayout -zz -r flow/picture.py -rd placed=$< -rd png=$@ \
		-rd lefs="$(STDCELL_LEF) $(MACRO_LEFS)" > $(FLOW_BUILD)/picture.log 2>&1)

# slack by path group and the worst distinct paths of a stage
PATH_GROUPS_STAGE ?= 7_global_route
path-groups: $(FLOW_BUILD)/$(PATH_GROUPS_STAGE).odb
	PATH_GROUPS_STAGE=$(PATH_GROUPS_STAGE) $(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/$(PATH_GROUPS_STAGE)_groups.log \
		flow/path_groups.tcl

test-floorplan-check: $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/9_final.odb
	FLOW_BUILD=$(FLOW_BUILD) bash tests/floorplan_check/run.sh
