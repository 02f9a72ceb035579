include = ["signoff/combiner-125.limits.toml", "signoff/combiner.shared.toml", "signoff/combiner-eco.shared.toml"]
name = "combiner-125-eco"
design = "eco/design-125.json"
patience = 4

[vars]
testbench = "build/eco/src/tb/combiner_tb.sv"
core_period_ns = "8.0"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/9_final.def"
gds = "build/eco/flow/9_final.gds"

# release 1.1's budget, kept at the faster clock
[[goal]]
figure = "power_mw"
max = 113.3
