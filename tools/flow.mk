# synthesis
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version
SYNTH_THREADS = 8

# place and route, in OpenROAD's Tcl
LAYOUT = laypnr -threads 8 -no_splash -exit
LAYOUT_LOG = -log
LAYOUT_VERSION = laypnr -version
# steps that use laypnr's own commands
FLOW_HOOKS = tools/hooks

# simulation and equivalence
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck --config
