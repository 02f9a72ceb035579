# synthesis
SYNTHESIS = gatesyn tools/synth.tcl
SYNTH_THREADS = 8

# place and route, in OpenROAD's Tcl
LAYOUT = laypnr -threads 8 -no_splash -exit
LAYOUT_LOG = -log

# simulation and equivalence
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck --config
