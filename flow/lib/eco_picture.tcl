# Picture of an ECO's cells in their routed neighbourhood, the new cells highlighted
# The viewer waits for input after an error, so every error ends the session.

proc read_names {path} {
    set handle [open $path r]
    set names [lsearch -all -inline -not [split [read $handle] \n] ""]
    close $handle
    return $names
}

proc draw_eco_picture {} {
    foreach name {TECH_LEF SC_LEF MACRO_LEFS PICTURE_DEF PICTURE_PNG PICTURE_CELLS} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]

    # Window round the new cells, 20 um wider on every side, or the whole die
    set names [read_names $::env(PICTURE_CELLS)]
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name"
        }
        gui::highlight_inst $name 0
        lappend boxes [$inst getBBox]
    }
    if {[llength $boxes] == 0} {
        error "no cell listed in $::env(PICTURE_CELLS)"
    }
    set margin [ord::microns_to_dbu 20]
    set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
    set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
    set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
    set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
    set area [lmap value [list $x_min $y_min $x_max $y_max] {ord::dbu_to_microns $value}]
    if {[info exists ::env(PICTURE_WHOLE)] && $::env(PICTURE_WHOLE)} {
        set die [$block getDieArea]
        set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    }

    # Changed nets, drawn whole in a second colour
    if {[info exists ::env(PICTURE_NETS)]} {
        foreach name [read_names $::env(PICTURE_NETS)] {
            if {[$block findNet $name] eq "NULL"} {
                error "no net $name"
            }
            gui::highlight_net $name 1
        }
    }

    # Wires and shapes hide the cells at this size, so only cell outlines and the highlight are drawn
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    set resolution [expr {max(0.05, ([lindex $area 2] - [lindex $area 0]) / 1600.0)}]
    save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
}

if {[catch draw_eco_picture message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
