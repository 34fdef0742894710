# Probe: what laypnr's hold repair would add to a routed database with and without padding
#
# Each repair runs in a trial that is taken back, and nothing is saved. The lines "probe:" give the
# cells that each setting would add and the nets whose wires it would remove.

set flow_lib [file join [file dirname [info script]] .. flow lib]
source [file join $flow_lib flow.tcl]
source [file join $flow_lib top_corners.tcl]
source [file join $::env(PROBE_SETTINGS) design.tcl]
source [file join $::env(PROBE_SETTINGS) final.tcl]

set ::clock_tree_built 1
load_stage_corners $::env(PROBE_STAGE)
set folder [file join [flow_env FLOW_BUILD] hold_probe]
file mkdir $folder
read_extracted_parasitics $extraction_rules $folder $::env(PROBE_STAGE) $capacitance_scale

proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# Fill cells leave no room for buffers, so they go first, as in the ECO's repair.
remove_fillers

foreach margin $::env(PROBE_HOLD_MARGINS) {
    foreach {setting options} [list padded {} "ends under the margin only" {-hold_missed_only}] {
        set cells [llength [[ord::get_db_block] getInsts]]
        set wired [wired_nets]
        begin_trial
        repair_timing -hold -hold_margin $margin {*}$options
        set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
        set unwired [expr {$wired - [wired_nets]}]
        end_trial -undo
        puts "probe: hold margin $margin ns, $setting: $added cells added, $unwired nets lose their wires"
    }
}
