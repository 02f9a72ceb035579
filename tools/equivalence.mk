# equivalence of a netlist with the RTL
# NETLIST may be a Verilog netlist or a DEF. Left empty, the flow's last netlist is taken:
# 9_final.def, else 5_place.def, else 1_synth.v.
NETLIST ?=

# With EQUIVALENCE_VIA set, that netlist is proved against the RTL and NETLIST is then proved
# against it register by register. The routed netlist goes through the placed, stitched one,
# because the cones that repair rebuilt after placement leave the RTL check without an answer.
# The default netlist 9_final.def goes through 5_place.def.
EQUIVALENCE_VIA ?=
EQUIVALENCE_BUILD ?= build/equivalence
EQUIVALENCE_STAGES ?= $(FLOW_BUILD)/synth_stages
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL ?= 1200

# Every clock is listed, so the checker cannot judge pulses or crossings between them and
# control_rule is off in the job against the RTL. That job proves scan off: scan_en is held at 0
# and scan_out, which the chains drive after stitching and the RTL ties to 0, is compared in
# neither design. The job against EQUIVALENCE_VIA holds no input and compares every port, and
# control_rule is on there, since its registers are paired.
EQUIVALENCE_CLOCKS = clk ring_clk
EQUIVALENCE_HELD = scan_en=0
EQUIVALENCE_REMOVED = scan_out

# Until the chains are stitched, the scan data pins of the swapped flops are open and the checker
# refuses the netlist. EQUIVALENCE_TIE = sg13g2_sdf*/SCD ties them to 0 in its copy, which only
# holds because scan_en is held at 0. It is empty by default, so an open pin fails the check.
EQUIVALENCE_TIE ?=

.PHONY: equivalence test-equivalence eco-equivalence test-eco-equivalence

# settings that every check shares
EQUIVALENCE_COMMON = EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_WALL=$(EQUIVALENCE_WALL) \
	CLOCKS="$(EQUIVALENCE_CLOCKS)" HELD_INPUTS="$(EQUIVALENCE_HELD)" REMOVED_PORTS="$(EQUIVALENCE_REMOVED)" \
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" \
	STDCELL_LIB=$(STDCELL_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)"

equivalence:
	NETLIST=$(NETLIST) VIA_NETLIST=$(EQUIVALENCE_VIA) FLOW_BUILD=$(FLOW_BUILD) EQUIVALENCE_BUILD=$(EQUIVALENCE_BUILD) \
	EQUIVALENCE_NAME=$(EQUIVALENCE_NAME) EQUIVALENCE_STAGES=$(EQUIVALENCE_STAGES) TIED_PINS="$(EQUIVALENCE_TIE)" \
	RTL_INCLUDE="$(RTL_INCLUDE)" RTL_FILES="$(RTL_FILES)" $(EQUIVALENCE_COMMON) \
		bash tools/equivalence.sh

# a netlist with one gate changed must fail the check
test-equivalence:
	FLOW_BUILD=$(FLOW_BUILD) EQUIVALENCE_BUILD=$(EQUIVALENCE_BUILD) NETLIST=$(NETLIST) \
		EQUIVALENCE_VIA=$(EQUIVALENCE_VIA) bash tests/equivalence/run.sh

# revision eco
# The routed ECO netlist is proved through the ECO synthesized netlist. That one is proved
# against the patched RTL with the stages of its synthesis, then the routed one against it with
# registers paired by name. The ECO layout keeps the cones that repair rebuilt in the base, so a
# check of it against the RTL would stall as the base's does, and it has no placed netlist of
# its own. The synthesized netlist has no chains, so the paired check also holds scan_en at 0
# and leaves scan_out out.
ECO_EQUIVALENCE_NETLIST ?= $(ECO_BUILD)/9_final.def
ECO_EQUIVALENCE_VIA ?= $(ECO_BUILD)/1_synth.v
ECO_EQUIVALENCE_STAGES ?= $(ECO_BUILD)/synth_stages
ECO_EQUIVALENCE_BUILD ?= build/eco/equivalence
ECO_EQUIVALENCE_RTL ?= $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_EQUIVALENCE_INCLUDE ?= $(ECO_SOURCE)/rtl

eco-equivalence: eco-source
	NETLIST=$(ECO_EQUIVALENCE_NETLIST) VIA_NETLIST=$(ECO_EQUIVALENCE_VIA) FLOW_BUILD=$(ECO_BUILD) \
	EQUIVALENCE_BUILD=$(ECO_EQUIVALENCE_BUILD) EQUIVALENCE_NAME=$(EQUIVALENCE_NAME) \
	EQUIVALENCE_STAGES=$(ECO_EQUIVALENCE_STAGES) PAIRED_HELD="$(EQUIVALENCE_HELD)" \
	PAIRED_REMOVED="$(EQUIVALENCE_REMOVED)" RTL_INCLUDE="$(ECO_EQUIVALENCE_INCLUDE)" \
	PAIRED_RENAMES=$(if $(filter metal,$(ECO_KIND)),$(ECO_BUILD)/2_spares_registers.txt) \
	RTL_FILES="$(ECO_EQUIVALENCE_RTL)" $(EQUIVALENCE_COMMON) \
		bash tools/equivalence.sh

# one gate of a patched cone changed, and the base RTL as golden, must each fail the check
test-eco-equivalence:
	NETLIST=$(ECO_EQUIVALENCE_NETLIST) VIA_NETLIST=$(ECO_EQUIVALENCE_VIA) EQUIVALENCE_STAGES=$(ECO_EQUIVALENCE_STAGES) \
	EQUIVALENCE_BUILD=$(ECO_EQUIVALENCE_BUILD) BASE_RTL="$(RTL_FILES)" BASE_INCLUDE="$(RTL_INCLUDE)" \
		bash tests/equivalence/eco.sh
