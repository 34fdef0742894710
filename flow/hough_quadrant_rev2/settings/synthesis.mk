# Partition synthesis settings
# No register of the partition is constant or equal to another, so only the longer mapping
# search pays: 1% less cell area, and the estimate still meets the period.
SYNTH_SETTINGS_hough_quadrant_rev2 := effort=high
