# Partition synthesis settings
SYNTH_SETTINGS_hough_quadrant_rev2 :=
