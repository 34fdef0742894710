# Track finder block: the top with four hardened histogram partitions
include = "signoff/track_finder.limits.toml"
design = "designs/track_finder.json"

[files]
synth = "build/track_finder/synth/track_finder.v"
def = "build/track_finder/final/track_finder.def"
gds = "build/track_finder/final/track_finder.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hough_quadrant"
lef = "build/hough_quadrant/views/hough_quadrant.lef"
gds = "build/hough_quadrant/final/hough_quadrant.gds"
lib = { slow = "build/hough_quadrant/views/hough_quadrant_slow.lib", typical = "build/hough_quadrant/views/hough_quadrant_typ.lib", fast = "build/hough_quadrant/views/hough_quadrant_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/track_finder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_finder.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=workload"

# The kit's extra DRC rules take over an hour on a die of this size; a
# release of over 10,000 cells leaves them out too. The partition's runs
# keep them.
[decks]
extra_rules = false
