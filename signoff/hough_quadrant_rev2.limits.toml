# Histogram partition, second base revision (area and power recovery): the released limits, with release 1.0's outline as the ceiling
kind = "block"
kit = "ihp-sg13g2"

# planned size 16,000 instances; the ceiling is twice that
cells = 32000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# 3% static drop per rail, shared between the partition and the top
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5; the grid adds TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# ceiling: release 1.0's outline of 1,600 x 1,000 um; the revision's own outline is the one that 52% starting utilization of its netlist gives
[[goal]]
figure = "die_area_um2"
max = 1600000
