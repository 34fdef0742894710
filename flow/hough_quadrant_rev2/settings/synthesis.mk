# Partition synthesis settings
# No register of the partition is constant or equal to another, so the longer mapping search
# (1% less cell area, the estimate still meeting the period) and clock gates for register
# enables are what synthesis can give. The gates need test_mode timed (constraints of 2.0).
SYNTH_SETTINGS_hough_quadrant_rev2 := effort=high clock_gating=on
