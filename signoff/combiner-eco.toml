include = ["signoff/combiner.limits.toml", "signoff/combiner.shared.toml", "signoff/combiner-eco.shared.toml"]
name = "combiner-eco"
design = "eco/design.json"
patience = 4

[vars]
testbench = "build/eco/src/tb/combiner_tb.sv"
core_period_ns = "9.009"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/9_final.def"
gds = "build/eco/flow/9_final.gds"

# release 1.1: at least 20% below release 1.0's 141.7 mW on the workload
[[goal]]
figure = "power_mw"
max = 113.3
