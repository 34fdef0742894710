# Partition views for the top: LEF abstract and one Liberty model per corner

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]

set corner [flow_env VIEW_CORNER]
set source_stage [flow_env VIEW_SOURCE]
set views [file join [flow_env FLOW_BUILD] views]
file mkdir $views

# Each corner is written in a session of its own. With several corners
# loaded, every model takes the slow corner's clock-to-output, which would
# hide hold misses at the top.
# A routed source is timed on its extracted parasitics for this corner,
# with the tree in place; a placed one on estimates and an ideal clock.
set routed [expr {$source_stage eq "final"}]
set ::clock_tree_built $routed
read_physical_libraries
read_libraries $corner
read_db [flow_stage_path $source_stage odb]
read_sdc [flow_env VIEW_SDC]
read_parasitics_model
if {$routed} {
    read_spef [file join [flow_env FLOW_BUILD] final ${design}_$corner.spef]
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]

# The abstract closes every layer that the partition uses. TopMetal1 holds
# only the supply straps, which are pins of the abstract, so its blanket
# obstruction is taken out: the top routes over the partition on TopMetal1
# and lands its own straps on those pins.
if {$corner eq "slow"} {
    set lef_path [file join $views $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef_path
    set handle [open $lef_path r]
    set text [read $handle]
    close $handle
    if {![regsub {(\n  OBS\n(?:(?!  END)[^\n]*\n)*?)    LAYER TopMetal1 ;\n(?:     RECT[^\n]*\n)+} $text {\1} text]} {
        error "views: no TopMetal1 obstruction in $lef_path"
    }
    set handle [open $lef_path w]
    puts -nonewline $handle $text
    close $handle
}
