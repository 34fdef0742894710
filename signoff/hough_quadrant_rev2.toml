# Histogram partition of release 2.3: the second base revision with the register-area revision, the fault mends and the one-beat peak link
include = "signoff/hough_quadrant_rev2.limits.toml"
design = "designs/hough_quadrant_rev2.json"

[files]
synth = "build/hough_quadrant_rev2/synth/hough_quadrant.v"
def = "build/hough_quadrant_rev2/final/hough_quadrant.def"
gds = "build/hough_quadrant_rev2/final/hough_quadrant.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hough_quadrant_rev2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hough_quadrant_rev2.sdc"]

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

[decks]
extra_rules = true

# Area and power goals of release 2.0: 5% under release 1.3's release run (the specification's
# Release 2.0)
[[goal]]
figure = "cell_area_um2"
max = 487700

[[goal]]
figure = "power_mw"
max = 22.67
