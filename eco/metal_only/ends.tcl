# Metal-only ECO: setup and hold slack at the change's own ends, on the final stage's extraction, in
# the mode that SIGNOFF_MODE names

set flow_lib [file join [file dirname [info script]] .. .. flow lib]
source [file join $flow_lib flow.tcl]
source [file join [flow_env ECO_LEVEL_FLOW] settings design.tcl]

set mode [flow_env SIGNOFF_MODE]
set final [file join [flow_env FLOW_BUILD] final]
define_corners slow fast
read_physical_libraries
foreach corner {slow fast} {
    foreach liberty [flow_env LIB_[string toupper $corner]] {
        read_liberty -corner $corner $liberty
    }
}
read_db [file join $final $design.odb]
read_sdc [flow_env SDC]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $final ${design}_$corner.spef]
}

set handle [open [file join [flow_env FLOW_BUILD] metal_eco ends.txt] r]
set ends [lsearch -all -inline -not [split [read $handle] \n] ""]
close $handle
if {[llength $ends] == 0} {
    error "metal_eco: the change lists no timing end"
}

set report [open [flow_report_path metal_eco.ends.$mode.rpt] w]
foreach end $ends {
    set pin [get_pins $end]
    foreach corner {slow fast} {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
            if {[llength $paths] == 0} {
                error "metal_eco: no timed path ends at $end"
            }
            lappend slacks [sta::format_time [[lindex $paths 0] slack] 3]
        }
        set line [format "ends: %-5s %-4s setup %7s ns, hold %7s ns at %s" $mode $corner {*}$slacks $end]
        puts $line
        puts $report $line
    }
}
close $report
