HANDOFF = $(FLOW_BUILD)/handoff

# the shift mode's files, as sign-off reads them
SHIFT_SDC = $(addprefix constraints/shift/,clocks.sdc mode.sdc environment.sdc core_ports.sdc \
	ring_ports.sdc scan_ports.sdc) constraints/func/crossings.sdc

TYP_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_INPUTS = $(FLOW_BUILD)/9_final.odb flow/handoff.tcl flow/views.tcl $(TECH_LEF) $(STDCELL_LEF) \
	$(MACRO_LEFS) $(PLATFORM_VIEWS)/rcx_patterns.rules
VIEWS = VIEWS_DB=$(FLOW_BUILD)/9_final.odb VIEWS_OUT=$(HANDOFF) VIEWS_WORK=$(FLOW_BUILD)

.PHONY: handoff

handoff: $(addprefix $(HANDOFF)/$(DESIGN_TOP),.gds .lef .v _slow.lib _typ.lib _fast.lib \
	_slow.spef _typ.spef _fast.spef _func.sdc _shift.sdc)

$(HANDOFF)/$(DESIGN_TOP).gds: $(FLOW_BUILD)/9_final.gds stage-inputs
	$(call stage,handoff_gds,$<,$@,true,mkdir -p $(HANDOFF) && cp $< $@)

# The slow session also writes the abstract and the netlist.
SLOW_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_TOP),_slow.lib _slow.spef .lef .v)
$(SLOW_VIEWS) &: $(FLOW_BUILD)/9_final.odb stage-inputs
	$(call stage,handoff_slow,$(HANDOFF_INPUTS) $(FUNC_SDC) $(STDCELL_LIB) $(MACRO_LIBS),$(SLOW_VIEWS), \
		$(LAYOUT_VERSION),mkdir -p $(HANDOFF) && $(VIEWS) VIEWS_CORNER=slow VIEWS_SDC="$(FUNC_SDC)" \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/handoff_slow.log flow/handoff.tcl)

TYP_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_TOP),_typ.lib _typ.spef)
$(TYP_VIEWS) &: $(FLOW_BUILD)/9_final.odb stage-inputs
	$(call stage,handoff_typ,$(HANDOFF_INPUTS) $(FUNC_SDC) $(TYP_LIBS),$(TYP_VIEWS), \
		$(LAYOUT_VERSION),mkdir -p $(HANDOFF) && $(VIEWS) VIEWS_CORNER=typ VIEWS_SDC="$(FUNC_SDC)" \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/handoff_typ.log flow/handoff.tcl)

FAST_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_TOP),_fast.lib _fast.spef)
$(FAST_VIEWS) &: $(FLOW_BUILD)/9_final.odb stage-inputs
	$(call stage,handoff_fast,$(HANDOFF_INPUTS) $(FUNC_SDC) $(FAST_LIBS),$(FAST_VIEWS), \
		$(LAYOUT_VERSION),mkdir -p $(HANDOFF) && $(VIEWS) VIEWS_CORNER=fast VIEWS_SDC="$(FUNC_SDC)" \
		$(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/handoff_fast.log flow/handoff.tcl)

# Each mode's constraints are written as the timer holds them at the slow corner, so the port
# budgets name the reference registers of this layout and need none of the sign-off SDC procedures.
$(HANDOFF)/$(DESIGN_TOP)_func.sdc: $(FLOW_BUILD)/9_final.odb stage-inputs
	$(call stage,handoff_func_sdc,$(HANDOFF_INPUTS) $(FUNC_SDC) $(STDCELL_LIB) $(MACRO_LIBS),$@, \
		$(LAYOUT_VERSION),mkdir -p $(HANDOFF) && $(VIEWS) VIEWS_CORNER=slow VIEWS_MODE=func \
		VIEWS_SDC="$(FUNC_SDC)" $(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/handoff_func_sdc.log flow/handoff.tcl)

$(HANDOFF)/$(DESIGN_TOP)_shift.sdc: $(FLOW_BUILD)/9_final.odb stage-inputs
	$(call stage,handoff_shift_sdc,$(HANDOFF_INPUTS) $(SHIFT_SDC) $(STDCELL_LIB) $(MACRO_LIBS),$@, \
		$(LAYOUT_VERSION),mkdir -p $(HANDOFF) && $(VIEWS) VIEWS_CORNER=slow VIEWS_MODE=shift \
		VIEWS_SDC="$(SHIFT_SDC)" $(LAYOUT) $(LAYOUT_LOG) $(FLOW_BUILD)/handoff_shift_sdc.log flow/handoff.tcl)
