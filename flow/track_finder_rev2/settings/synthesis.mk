# Top synthesis settings
# 37 registers of the fitter, the linker and the peak merge are constant or equal to another
# and go; with the longer mapping search the cell area drops by 1.3%.
SYNTH_SETTINGS_track_finder_rev2 := registers=merge effort=high
