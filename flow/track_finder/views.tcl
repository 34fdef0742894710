# Block views for chip integration: LEF abstract and one Liberty model per mode and corner

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]

set mode [flow_env VIEW_MODE]
set corner [flow_env VIEW_CORNER]
set final [file join [flow_env FLOW_BUILD] final]
set views [file join [flow_env FLOW_BUILD] views]
file mkdir $views

# One corner a session, so that each model keeps its own corner's
# clock-to-output instead of the slow one.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_physical_libraries
read_libraries $corner
read_db [file join $final $design.odb]
read_sdc [flow_env VIEW_SDC]
read_parasitics_model
read_spef [flow_env VIEW_SPEF]

# The functional models keep the plain name; the others carry their mode.
if {$mode eq "func"} {
    set model ${design}_$corner
} else {
    set model ${design}_${mode}_$corner
}
write_timing_model -library_name $model [file join $views $model.lib]

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
