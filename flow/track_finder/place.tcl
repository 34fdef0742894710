# Top placement with the partitions and stores fixed: repair, scan enable tree, legalisation

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib ports.tcl]
source [flow_settings design.tcl]
source [flow_settings place.tcl]
source [file join [file dirname [info script]] .. lib ties.tcl]

load_stage global_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Design repair
# Case analysis holds test_mode and scan_en, and repair leaves such nets alone, so it is lifted while repair
# builds their buffer trees.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports [list test_mode $scan_enable_port]]
repair_design
read_sdc [flow_env SDC]

if {[info exists tie_max_fanout]} {
    # With tie_share_macro_pins 0, each tie on a macro pin is kept as repair gave it: sharing passes
    # over dont_touch ties.
    if {[info exists tie_share_macro_pins] && !$tie_share_macro_pins} {
        set held 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni $tie_cells} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[[[$load getInst] getMaster] isBlock]} {
                        $inst setDoNotTouch 1
                        incr held
                        break
                    }
                }
            }
        }
        puts "ties: $held ties on macro pins kept as they are"
    }
    share_tie_cells $tie_cells $tie_max_fanout $tie_max_distance
}

detailed_placement
check_placement -verbose

# Setup repair
estimate_parasitics -placement
repair_timing -setup
if {[info exists port_buffer_cell]} {
    mend_port_buffers $port_buffer_cell $port_buffer_pattern $port_buffer_skip
}
detailed_placement
check_placement -verbose

# Spare cells
# A revision with a spare plan places its clusters before the clock tree, so that the tree clocks the
# spare flops like any other register.
if {[file exists [flow_settings spares.tcl]]} {
    source [flow_settings spares.tcl]
    source [file join [file dirname [info script]] .. lib base_spares.tcl]
    place_spare_clusters $design
}

# Reports
estimate_parasitics -placement
report_stage place

# Worst paths by module
# The first name of a flat instance is the top's module (u_linker, u_fitter and so on); registers of the
# top itself count as track_finder.
proc module_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[^./]+)[./]} $name -> first]} {
        return $first
    }
    return $::design
}

set modules {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 2.0] {
    set slack [get_property $path_end slack]
    set key "[module_of [get_property $path_end startpoint]] -> [module_of [get_property $path_end endpoint]]"
    if {![dict exists $modules $key]} {
        dict set modules $key [list $slack 0]
    }
    lassign [dict get $modules $key] worst count
    dict set modules $key [list [expr {min($worst, $slack)}] [incr count]]
}
set table [open [flow_report_path place.modules.rpt] w]
puts $table [format "%-40s %10s %10s" "from -> to" "worst ns" "endpoints"]
foreach {key value} [lsort -stride 2 -index {1 0} -real $modules] {
    puts $table [format "%-40s %10.3f %10d" $key {*}$value]
}
close $table

check_stage_constraints place
check_macros
check_supplies
save_stage place
