# Histogram partition of release 1.2: the released partition with spare-cell clusters added on its routed database
include = "signoff/hough_quadrant_spare_cells.limits.toml"
design = "designs/hough_quadrant.json"

[files]
synth = "build/hough_quadrant/synth/hough_quadrant.v"
def = "build/spare_cells/hough_quadrant/final/hough_quadrant.def"
gds = "build/spare_cells/hough_quadrant/final/hough_quadrant.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hough_quadrant.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hough_quadrant.sdc"]

# Drivers and loads of the top's port registers; the clock comes from the top's tree
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# The top keeps 60% of the period for the channel wires
[[timing.port]]
name = ["bc_*", "pk_*", "quad_id*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Scan data ports, and every port while shifting at 25 MHz
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=workload"

# The spare cells are added to the released partition's routed layout. Its cells keep their places,
# its logic and clock tree stay, and only the spare cells are new: ties, gates with tied inputs and
# open outputs, and flops whose clock pins join leaves of the tree.
[frozen]
start = "build/hough_quadrant/final/hough_quadrant.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells are unused logic by design: their inputs are tied, their outputs are open, and the spare flops are new clock sinks on leaves of the released tree"

# Goals from the plan in the specification (Spare cells)
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900
