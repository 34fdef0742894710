# Track finder block, second base revision (area and power recovery): the released limits, with release 1.0's outline as the ceiling
kind = "block"
kit = "ihp-sg13g2"

# planned size 16,000 instances of top-level logic; the ceiling is twice that
cells = 32000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# segment and track streams, east edge
[[timing.port]]
name = ["seg_*", "trk_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

# register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# scan data ports, and every port while shifting at 25 MHz
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads of the neighbouring blocks; the clocks come from the chip's clock buffers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# 3% static drop per rail, shared between the top and the partitions
[limits]
ir_drop_pct = 1.5

# signals up to TopMetal1; TopMetal2 is the chip's
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# one event per 512 core cycles, measured by the sustained workload
[[goal]]
figure = "bench_cycles_per_event"
max = 512

# ceiling: release 1.0's outline of 3,960 x 2,065 um; the revision's own outline is drawn around its smaller partitions
[[goal]]
figure = "die_area_um2"
max = 8177400
