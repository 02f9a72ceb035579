# flops of the register ring, in the synthesized netlist and in a placed DEF or netlist if given
RING_NETLIST ?= $(FLOW_BUILD)/1_synth.v
RING_PLACED ?=
RING_RENAMES ?=
RING_BUILD ?= build/checks/ring_flops

.PHONY: ring-flops test-ring-flops

ring-flops:
	$(PYTHON) scripts/ring_flops --liberty $(STDCELL_LIB) --top $(DESIGN_TOP) $(if $(RING_RENAMES),--renames $(RING_RENAMES)) \
		$(RING_NETLIST) $(RING_PLACED)

# netlists with the ring filled to the limit must fail
test-ring-flops:
	RING_NETLIST=$(RING_NETLIST) RING_PLACED="$(RING_PLACED)" RING_BUILD=$(RING_BUILD) \
	RING_LIBERTY=$(STDCELL_LIB) DESIGN_TOP=$(DESIGN_TOP) PYTHON=$(PYTHON) bash tests/ring_flops/run.sh
