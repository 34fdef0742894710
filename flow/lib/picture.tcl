# Layout picture of a DEF, drawn in the open viewer
# The viewer waits for input after an error, so every error ends the session.

proc draw_picture {} {
    foreach name {TECH_LEF SC_LEF MACRO_LEFS PICTURE_DEF PICTURE_PNG} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)

    # The rails on Metal1 would hide the cells
    gui::set_display_controls "Layers/Metal1" visible false
    # Without an explicit area and resolution the offscreen viewer writes no image
    set die [[ord::get_db_block] getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    set resolution [expr {max(0.5, [lindex $area 2] / 2000.0)}]
    save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
}

if {[catch draw_picture message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
