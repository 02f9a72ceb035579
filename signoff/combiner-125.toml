include = ["signoff/combiner-125.limits.toml", "signoff/combiner.shared.toml"]
name = "combiner-125-$variant"
design = "design-125.json"
patience = 4

[vars]
variant = "base"
testbench = "tb/combiner_tb.sv"
core_period_ns = "8.0"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/9_final.def"
gds = "build/flow/9_final.gds"

# release 1.1's budget, kept at the faster clock
[[goal]]
figure = "power_mw"
max = 112.6
