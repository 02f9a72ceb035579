include = ["signoff/combiner.limits.toml", "signoff/combiner.shared.toml"]
name = "combiner-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"
testbench = "tb/combiner_tb.sv"
core_period_ns = "9.009"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/9_final.def"
gds = "build/flow/9_final.gds"

# release 1.1: at least 20% below release 1.0's 140.8 mW on the workload
[[goal]]
figure = "power_mw"
max = 112.6
