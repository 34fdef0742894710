# Procs shared by the partition and top flows

proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}

# A level's settings folder: FLOW_SETTINGS where a revision has its own,
# else the settings beside the stage script being sourced
proc flow_settings {name} {
    if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
        return [file join $::env(FLOW_SETTINGS) $name]
    }
    return [file join [file dirname [info script]] settings $name]
}

proc flow_stage_path {stage suffix} {
    return [file join [flow_env FLOW_BUILD] $stage.$suffix]
}

proc flow_report_path {name} {
    set directory [file join [flow_env FLOW_BUILD] reports]
    file mkdir $directory
    return [file join $directory $name]
}

# Liberty of one corner: slow, typ or fast
proc read_libraries {corner} {
    set variable LIB_[string toupper $corner]
    foreach liberty [flow_env $variable] {
        read_liberty $liberty
    }
}

proc read_physical_libraries {} {
    read_lef [flow_env TECH_LEF]
    foreach lef [concat [flow_env SC_LEF] [flow_env MACRO_LEFS]] {
        read_lef $lef
    }
}

# Every step that adds or resizes cells keeps to the approved list
proc apply_dont_use {} {
    set handle [open [flow_env DONT_USE_LIST] r]
    set cells [lsearch -all -inline -not [split [read $handle] \n] ""]
    close $handle
    if {[llength $cells] == 0} {
        error "flow: the don't-use list is empty"
    }
    set_dont_use $cells
}

proc read_parasitics_model {} {
    source [file join [flow_env PLATFORM_DIR] setRC.tcl]
}

# One corner, or several in one session (such as {slow fast} for repair)
proc load_stage {stage {corner slow}} {
    read_physical_libraries
    if {[llength $corner] > 1} {
        define_corners {*}$corner
        foreach name $corner {
            foreach liberty [flow_env LIB_[string toupper $name]] {
                read_liberty -corner $name $liberty
            }
        }
    } else {
        read_libraries $corner
    }
    read_db [flow_stage_path $stage odb]
    read_sdc [flow_env SDC]
    read_parasitics_model
    apply_dont_use
}

proc save_stage {stage} {
    write_db [flow_stage_path $stage odb]
    write_def [flow_stage_path $stage def]
    write_verilog [flow_stage_path $stage v]
}

# Slow-corner setup and the design rule checks, one file a stage
proc report_stage {stage} {
    set path [flow_report_path $stage.timing.rpt]
    report_tns -digits 3 > $path
    report_wns -digits 3 >> $path
    report_worst_slack -max -digits 3 >> $path
    report_worst_slack -min -digits 3 >> $path
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $path
    report_checks -path_delay min -group_path_count 3 -digits 3 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $path
    report_design_area >> $path
    puts "$stage: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
}

# Setup and hold at every corner of the session, one line each
proc report_corner_slacks {stage} {
    set handle [open [flow_report_path $stage.corners.rpt] w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set line [format "%s: %s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
        puts $line
        puts $handle $line
    }
    close $handle
}

# Late rising arrival of a clock at a pin, at one corner
proc late_clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock: no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    return $late
}

# Late arrivals of one clock at one corner at every register clock pin and
# at every macro clock pin, as two lists; clock gates are no sinks and are
# left out.
proc clock_sink_arrivals {clock corner gate_pattern} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match $gate_pattern [get_property $cell ref_name]]} continue
        if {$clock ni [lmap object [get_property $pin clocks] { get_full_name $object }]} continue
        set arrival [late_clock_arrival $pin $clock $corner]
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    return [list $registers $macros]
}

# Insertion and skew of one clock at one corner, over every register and
# macro clock pin
proc report_clock_sinks {stage clock corner insertion_target skew_target gate_pattern} {
    lassign [clock_sink_arrivals $clock $corner $gate_pattern] registers macro_arrivals
    set arrivals [concat $registers $macro_arrivals]
    if {[llength $arrivals] == 0} {
        error "clock: $clock reaches no register"
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= $insertion_target && $skew <= $skew_target ? "met" : "missed"}]
    set line [format "%s: %s at %s insertion %.3f ns (target %.2f), skew %.3f ns (target %.2f) over %d pins, %s" \
        $stage $clock $corner $latest $insertion_target $skew $skew_target [llength $arrivals] $verdict]
    if {[llength $macro_arrivals] > 0} {
        append line [format ", macro pins %.3f to %.3f ns" \
            [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    puts $line
    set handle [open [flow_report_path $stage.insertion.rpt] w]
    puts $handle $line
    close $handle
}

# The flow platform's technology LEF gives a resistance to Via1 alone, so the
# other cuts would be extracted at zero ohms. The kit's own technology LEF
# gives every cut layer its resistance, and these are set on the database
# before extraction, as sign-off does.
proc set_kit_cut_resistances {} {
    set path [flow_env KIT_TECH_LEF]
    set handle [open $path r]
    set lines [split [read $handle] \n]
    close $handle
    set layer ""
    set type ""
    set cut_resistance [dict create]
    foreach line $lines {
        regsub {#.*} $line "" line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
        regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
        if {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            dict set cut_resistance $layer $ohms
        }
    }
    if {[dict size $cut_resistance] == 0} {
        error "parasitics: $path gives no cut layer a resistance"
    }
    set tech [ord::get_db_tech]
    dict for {name ohms} $cut_resistance {
        set cut [$tech findLayer $name]
        if {$cut eq "NULL"} {
            error "parasitics: the layout has no layer $name"
        }
        $cut setResistance $ohms
    }
    puts "parasitics: cut resistances [join [lmap {name ohms} $cut_resistance {string cat $name " " $ohms}] {, }] ohm"
}

# Extracts the routed wires and reads one SPEF a loaded corner, each with
# the capacitance scaled by its corner's factor in scales
proc read_extracted_parasitics {rules folder name scales} {
    set_kit_cut_resistances
    extract_parasitics -ext_model_file $rules
    set nominal [file join $folder $name.spef]
    write_spef $nominal
    set handle [open $nominal r]
    set text [read $handle]
    close $handle
    dict for {corner scale} $scales {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "parasitics: no capacitance unit in $nominal"
        }
        set handle [open [file join $folder ${name}_$corner.spef] w]
        puts -nonewline $handle $scaled
        close $handle
    }
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        read_spef -corner $corner [file join $folder ${name}_$corner.spef]
    }
}

proc macro_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

# Stage checks
# Each returns only when its check passed and stops the session otherwise.

proc check_stage_constraints {stage} {
    set path [flow_report_path $stage.check_setup.rpt]
    check_setup -verbose > $path
    set handle [open $path r]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        error "$stage: the constraints leave gaps, see $path"
    }
    puts "$stage: constraints complete"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$macro getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        lassign [$macro getOrigin] x y
        set grid [[ord::get_db_tech] getManufacturingGrid]
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $macro || [string compare [$other getName] $name] <= 0} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# The global connection rules are applied first, so cells that repair or
# the tree added are judged by the rules. Before detailed placement the
# cells are off their rows, so only the grid itself is checked then.
proc check_supplies {{legal 1} {nets {VDD VSS}}} {
    global_connect
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ni $nets} {
                    lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {[llength $open] > 0} {
        error "supplies: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net $nets {
        set path [flow_report_path grid_$net.rpt]
        file delete $path
        if {$legal} {
            check_power_grid -net $net -error_file $path
        } else {
            check_power_grid -net $net -error_file $path -floorplanning
        }
        if {[file exists $path]} {
            error "supplies: $net grid is not connected, see $path"
        }
    }
    puts "supplies: every supply pin on [join $nets { or }] and the grid connected"
}

# Hold repair to a margin. Where the build names a repair hook (REPAIR_HOOK), its
# repair_hold_ends takes the place of the plain repair.
proc repair_hold {margin} {
    if {[info commands repair_hold_ends] ne ""} {
        repair_hold_ends $margin
    } else {
        repair_timing -hold -hold_margin $margin
    }
}

# Timing ECO on a routed database: repair on the parasitics already read,
# then route the changed nets, fill again and check
proc repair_routed_timing {setup_margin hold_margin bottom_layer top_layer fill_cells} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    check_placement -verbose

    set drc_report [flow_report_path eco.drc.rpt]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
    set violations [detailed_route -check_only -output_drc $drc_report]
    if {$violations > 0} {
        error "eco: $violations router violations left, see $drc_report"
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set antennas [check_antennas -report_file [flow_report_path eco.antenna.rpt]]
    if {$antennas > 0} {
        error "eco: $antennas antenna violations left"
    }
    check_macros
    check_supplies
}
