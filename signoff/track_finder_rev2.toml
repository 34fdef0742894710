# Track finder top of release 2.3: the second base revision, release 1.3's function with the register-area revision, the fault mends and the one-beat peak link
include = ["signoff/track_finder_rev2.limits.toml", "signoff/track_finder_rev2.feed_points.toml"]
design = "designs/track_finder_rev2.json"

[files]
synth = "build/track_finder_rev2/synth/track_finder.v"
def = "build/track_finder_rev2/final/track_finder.def"
gds = "build/track_finder_rev2/final/track_finder.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hough_quadrant"
lef = "build/hough_quadrant_rev2/views/hough_quadrant.lef"
gds = "build/hough_quadrant_rev2/final/hough_quadrant.gds"
lib = { slow = "build/hough_quadrant_rev2/views/hough_quadrant_slow.lib", typical = "build/hough_quadrant_rev2/views/hough_quadrant_typ.lib", fast = "build/hough_quadrant_rev2/views/hough_quadrant_fast.lib" }
report = "build/signoff/hough_quadrant_rev2/report.json"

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
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the first partition's scan inputs then come from the top's own chain segments instead of the scan_in port, and with scan_en at 0 the partition reads none of them"

# The rails are fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps. The
# revision's outline is its own, so its list is written from its routed top (make feed-points-rev2).
[power]
workload = "test=workload"

[decks]
extra_rules = true

# Crossings between core_clk and ring_clk, and the asynchronous resets, as released
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.acknowledge", "u_cfg_xfer.request", "u_cfg_xfer.status_taken", "u_cfg_xfer.status_toggle", "u_ring_node.commit_flag"]
reason = "single-bit levels (request, acknowledge, commit flag) and the status toggle and its echo, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_committed.*"]
to = ["u_cfg_xfer.u_holding.*"]
reason = "the core copies the committed set only once the synchronised acknowledge is high, and the ring holds commits while the request is up, so the word is stable when it is sampled"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.u_status_hold.q"]
to = ["u_cfg_xfer.u_status_ring.q"]
reason = "the ring copies the status word when the synchronised toggle changes; the core loads the word a cycle before it flips the toggle and only after the echo of the last flip, and no reset clears the word"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's two-flop reset synchroniser; ring_rst_n is also released on core_clk by u_status_rst_sync for the core side of the status loop"

# Area and power goals, 5% under release 1.3's release run (664,965 um2 and 118.40 mW)
[[goal]]
figure = "cell_area_um2"
max = 631700

[[goal]]
figure = "power_mw"
max = 112.48

# The 2.0 outline, fixed once the first placement confirmed it: 3,900 x 2,065 um, with the top's region
# east of the partitions 640 um wide
[[goal]]
figure = "die_area_um2"
max = 8053500
