# status of revision eco
[[crossing]]
scheme = "synchroniser"
from = ["eco_overflow"]
reason = "the sticky overflow flag, a spare flop whose output is the net eco_overflow, reaches bit 2 of the ring's status through two spare flops on ring_clk"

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
