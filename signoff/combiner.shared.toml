[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
vars = { CORE_PERIOD_NS = "$core_period_ns" }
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
vars = { CORE_PERIOD_NS = "$core_period_ns" }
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

# Runs beyond the twelve that design.json allows, on each revision's own bench. The bench check
# runs design.json's runs alone. Coverage and mutants run these too, and fail when one fails.
[[extra_bench]]
top = "combiner_tb"
files = ["$testbench"]
plusargs = [
  "+test=still_lines",
  "+test=copy_spacing",
  "+test=scan_mode",
  "+test=cut_inverted",
]
