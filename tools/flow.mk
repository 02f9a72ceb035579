# synthesis
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version
SYNTH_THREADS = 8

# place and route, in OpenROAD's Tcl
LAYOUT = laypnr -threads 8 -no_splash -exit
LAYOUT_LOG = -log
LAYOUT_VERSION = laypnr -version
# the route check, on one thread, since it runs beside other parts of CI
ROUTE_CHECK_LAYOUT = laypnr -threads 1 -no_splash -exit
# steps that use laypnr's own commands
FLOW_HOOKS = tools/hooks

# simulation and equivalence
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck --config

# proof of the ECO's restructured cones against the base's
CONE_PROOF = python3 tools/eco_cones_proof.py
CONE_PROOF_FILES = tools/eco_cones_proof.py tools/eco_cones_job.yaml
CONE_PROOF_VERSION = eqcheck --version
