# Top synthesis settings
SYNTH_SETTINGS_track_finder_rev2 :=
