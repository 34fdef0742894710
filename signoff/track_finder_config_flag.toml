# Track finder top of release 1.3: the configuration flag made on release 1.2's routed top from spare cells and metal alone
include = ["signoff/track_finder_config_flag.limits.toml", "signoff/track_finder.feed_points.toml"]
design = "designs/track_finder_config_flag.json"

[files]
synth = "build/config_flag/synth/track_finder.v"
def = "build/config_flag/final/track_finder.def"
gds = "build/config_flag/final/track_finder.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hough_quadrant"
lef = "build/spare_cells/hough_quadrant/views/hough_quadrant.lef"
gds = "build/spare_cells/hough_quadrant/final/hough_quadrant.gds"
lib = { slow = "build/spare_cells/hough_quadrant/views/hough_quadrant_slow.lib", typical = "build/spare_cells/hough_quadrant/views/hough_quadrant_typ.lib", fast = "build/spare_cells/hough_quadrant/views/hough_quadrant_fast.lib" }
report = "build/signoff/hough_quadrant_spare_cells/report.json"

[[mode]]
name = "func"
sdc = ["constraints/track_finder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_finder.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_quad0/scan_in[0]" = 0, "u_quad0/scan_in[1]" = 0, "u_quad0/scan_in[2]" = 0, "u_quad0/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the ECO's new flops are stitched into an existing chain; the first partition's scan inputs come from the top's own chain segments instead of the scan_in port, and with scan_en at 0 the partition reads none of them"

[power]
workload = "test=workload"

# The delivered top's masks are judged with the kit's extra DRC rules as well.
[decks]
extra_rules = true

# Crossings between core_clk and ring_clk, and the asynchronous resets, as released
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.acknowledge", "u_cfg_xfer.request", "u_cfg_xfer.status_taken", "u_cfg_xfer.status_toggle", "u_ring_node.commit_toggle"]
reason = "single-bit handshake levels and toggles, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_committed.*"]
to = ["u_cfg_xfer.u_holding.*"]
reason = "the core copies the committed set only once the synchronised acknowledge is high, and the ring holds commits while the request is up, so the word is stable when it is sampled"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.u_status_hold.q"]
to = ["u_cfg_xfer.u_status_ring.q"]
reason = "the ring copies the status word when the synchronised toggle changes, and the core changes the word only after the echo of that toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's two-flop reset synchroniser"

# The flag is made from spare cells of release 1.2 and new wiring. Every cell, its place, the fill
# and the clock tree stay, and the changed nets are routed on Metal1 to Metal3 with the other nets'
# wires held, so Via3 and every layer above keep release 1.2's shapes.
[frozen]
start = "build/spare_cells/track_finder/final/track_finder.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal-only change: spare cells of release 1.2 take the new logic, so every cell, its place and the fill stay; the changed nets are routed on Metal1 to Metal3, so only the Metal1 to Metal3 and Via1 and Via2 masks change"

# Goals from the estimate in the specification (Configuration flag)
[[goal]]
figure = "cells_added"
max = 0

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
max = 30
