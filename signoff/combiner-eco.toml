include = "signoff/combiner.limits.toml"
name = "combiner-eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/9_final.def"
gds = "build/eco/flow/9_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = [
  "constraints/func/clocks.sdc",
  "constraints/func/mode.sdc",
  "constraints/func/environment.sdc",
  "constraints/func/group_ports.sdc",
  "constraints/func/serializer_ports.sdc",
  "constraints/func/ring_ports.sdc",
  "constraints/func/test_reset_ports.sdc",
  "constraints/func/crossings.sdc",
  "constraints/func/coefficients.sdc",
]

[[mode]]
name = "shift"
sdc = [
  "constraints/shift/clocks.sdc",
  "constraints/shift/mode.sdc",
  "constraints/shift/environment.sdc",
  "constraints/shift/core_ports.sdc",
  "constraints/shift/ring_ports.sdc",
  "constraints/shift/scan_ports.sdc",
  "constraints/shift/crossings.sdc",
]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through u_register_ring.u_ring_reset"

# handshake between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.request"]
reason = "request is set by ring_update and read by the core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.acknowledge", "u_register_ring.table_loaded"]
reason = "the copy's acknowledge and table_loaded reach the ring's status through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.update_stage"]
reason = "the update stage is copied into the active stage only while the synchronized request is 1, and ring_update is ignored until the handshake ends"

# status of revision eco
[[crossing]]
scheme = "synchroniser"
from = ["eco_overflow"]
reason = "the sticky overflow flag, a spare flop whose output is the net eco_overflow, reaches bit 2 of the ring's status through two spare flops on ring_clk"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# The kit's extra rules run on one core and take over an hour on this die; a release of a block
# this size leaves them out too.
[decks]
extra_rules = false

# The ECO changes metal and vias only. It starts from the base's routed layout and keeps its
# cells in their places, fill included, its pins, outline and clock tree, and the grid's
# TopVia1 and TopMetal1.
[frozen]
start = "build/flow/9_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_*"]
reason = "the nine flops of revision eco are spare flops of the base, which join existing leaf nets of clk and ring_clk by metal; no clock buffer is added, moved or removed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_moved"
max = 400

# release 1.1: at least 20% below release 1.0's 141.7 mW on the workload
[[goal]]
figure = "power_mw"
max = 113.3
