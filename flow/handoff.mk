ECO_BUILD ?= build/eco/flow

# the shift mode's files, as sign-off reads them
SHIFT_SDC = $(addprefix constraints/shift/,clocks.sdc mode.sdc environment.sdc core_ports.sdc \
	ring_ports.sdc scan_ports.sdc crossings.sdc)

TYP_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_SCRIPTS = flow/handoff.tcl flow/views.tcl $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
	$(PLATFORM_VIEWS)/rcx_patterns.rules
HANDOFF_FILES = .gds .lef .v _slow.lib _typ.lib _fast.lib _slow.spef _typ.spef _fast.spef \
	_func.sdc _shift.sdc _shift_slow.lib _shift_fast.lib

# $(call handoff_stage,LAYOUT FOLDER,NAME,INPUT FILES,OUTPUTS,VERSION COMMAND,COMMAND)
# The stage's record and log stay beside the revision's own layout.
handoff_stage = $(let FLOW_BUILD,$(1),$(call stage,$(2),$(3),$(4),$(5),$(6)))

handoff_out = $(addprefix $(1)/handoff/$(DESIGN_TOP),$(2))

# $(call handoff_views,LAYOUT FOLDER,NAME,CORNER,MODE,STEP,SDC FILES,LIBERTY FILES,OUTPUT ENDINGS)
handoff_views = $(call handoff_stage,$(1),$(2),$(1)/9_final.odb $(HANDOFF_SCRIPTS) $(6) $(7),$(call handoff_out,$(1),$(8)), \
	$(LAYOUT_VERSION),mkdir -p $(1)/handoff && VIEWS_DB=$(1)/9_final.odb VIEWS_OUT=$(1)/handoff \
	VIEWS_WORK=$(1) VIEWS_CORNER=$(3) VIEWS_MODE=$(4) VIEWS_STEP=$(5) VIEWS_SDC="$(6)" \
	$(LAYOUT) $(LAYOUT_LOG) $(1)/$(2).log flow/handoff.tcl)

# $(call handoff_rules,REVISION,LAYOUT FOLDER)
# one session for each corner and mode
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_out,$(2),$(HANDOFF_FILES))

$(2)/handoff/$(DESIGN_TOP).gds: $(2)/9_final.gds stage-inputs
	$$(call handoff_stage,$(2),handoff_gds,$$<,$$@,true,mkdir -p $(2)/handoff && cp $$< $$@)

# the slow session also writes the abstract and the netlist
$(call handoff_out,$(2),_slow.lib _slow.spef .lef .v) &: $(2)/9_final.odb stage-inputs
	$$(call handoff_views,$(2),handoff_slow,slow,func,views,$(FUNC_SDC),$(STDCELL_LIB) $(MACRO_LIBS), \
		_slow.lib _slow.spef .lef .v)

$(call handoff_out,$(2),_typ.lib _typ.spef) &: $(2)/9_final.odb stage-inputs
	$$(call handoff_views,$(2),handoff_typ,typ,func,views,$(FUNC_SDC),$(TYP_LIBS),_typ.lib _typ.spef)

$(call handoff_out,$(2),_fast.lib _fast.spef) &: $(2)/9_final.odb stage-inputs
	$$(call handoff_views,$(2),handoff_fast,fast,func,views,$(FUNC_SDC),$(FAST_LIBS),_fast.lib _fast.spef)

# The shift views time the scan ports, which the functional views hold constant. They read the
# SPEF of their corner.
$(2)/handoff/$(DESIGN_TOP)_shift_slow.lib: $(2)/9_final.odb $(2)/handoff/$(DESIGN_TOP)_slow.spef stage-inputs
	$$(call handoff_views,$(2),handoff_shift_slow,slow,shift,views,$(SHIFT_SDC), \
		$(STDCELL_LIB) $(MACRO_LIBS) $(2)/handoff/$(DESIGN_TOP)_slow.spef,_shift_slow.lib)

$(2)/handoff/$(DESIGN_TOP)_shift_fast.lib: $(2)/9_final.odb $(2)/handoff/$(DESIGN_TOP)_fast.spef stage-inputs
	$$(call handoff_views,$(2),handoff_shift_fast,fast,shift,views,$(SHIFT_SDC), \
		$(FAST_LIBS) $(2)/handoff/$(DESIGN_TOP)_fast.spef,_shift_fast.lib)

# Each mode's constraints are written as the timer holds them at the slow corner, so the port
# budgets name the reference registers of this layout and need none of the sign-off SDC procedures.
$(2)/handoff/$(DESIGN_TOP)_func.sdc: $(2)/9_final.odb stage-inputs
	$$(call handoff_views,$(2),handoff_func_sdc,slow,func,constraints,$(FUNC_SDC),$(STDCELL_LIB) $(MACRO_LIBS),_func.sdc)

$(2)/handoff/$(DESIGN_TOP)_shift.sdc: $(2)/9_final.odb stage-inputs
	$$(call handoff_views,$(2),handoff_shift_sdc,slow,shift,constraints,$(SHIFT_SDC),$(STDCELL_LIB) $(MACRO_LIBS), \
		_shift.sdc)
endef

$(eval $(call handoff_rules,base,$(FLOW_BUILD)))
$(eval $(call handoff_rules,eco,$(ECO_BUILD)))

.PHONY: handoff
handoff: handoff-base handoff-eco
