# Track finder top of release 1.2: release 1.1's routed top with spare-cell clusters added, over the 1.2 partition
include = ["signoff/track_finder_spare_cells.limits.toml", "signoff/track_finder.feed_points.toml"]
design = "designs/track_finder_segment_count.json"

[files]
synth = "build/segment_count/synth/track_finder.v"
def = "build/spare_cells/track_finder/final/track_finder.def"
gds = "build/spare_cells/track_finder/final/track_finder.gds"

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

# As in the released top's configuration, the kit's extra DRC rules are left out here for time.
[decks]
extra_rules = false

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

# The spare cells are added to release 1.1's routed top. Its cells keep their places, its logic
# and clock tree stay, and only the spare cells are new: ties, gates with tied inputs and open
# outputs, and flops whose clock pins join leaves of the tree.
[frozen]
start = "build/segment_count/final/track_finder.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells are unused logic by design: their inputs are tied, their outputs are open, and the spare flops are new clock sinks on leaves of the released tree"

# Goals from the plan in the specification (Spare cells)
[[goal]]
figure = "cells_added"
max = 1300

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
max = 1200
