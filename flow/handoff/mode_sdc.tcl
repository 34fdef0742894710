# One mode's constraints of the routed block, in plain numbers for a chip-level timer

source [file join [file dirname [info script]] .. lib flow.tcl]

set design [flow_env SDC_DESIGN]
set mode [flow_env SDC_MODE]
set output [flow_env SDC_OUTPUT]

# Slow and fast corners on their own parasitics
define_corners slow fast
read_physical_libraries
foreach corner {slow fast} {
    foreach liberty [flow_env LIB_[string toupper $corner]] {
        read_liberty -corner $corner $liberty
    }
}
read_db [flow_env SDC_ODB]

proc read_corner_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner [flow_env SPEF_[string toupper $corner]]
    }
}

# The parasitics come first so that the port budgets find this layout's clock arrivals, and again
# after the constraints because a load that they set is timed wrongly until then.
read_corner_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [flow_env SDC_SOURCE]
read_corner_parasitics

set raw [file rootname $output].raw.sdc
write_sdc $raw

# Early or late rising arrival of a clock at a register's clock pin
proc clock_arrival {pin_name clock corner side} {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "mode_sdc: $pin_name names [llength $pin] pins"
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "mode_sdc: no rising arrival of $clock at $pin_name at $corner"
    }
    if {$side eq "early"} {
        return $early
    }
    return $late
}

# Port delays against a register's clock pin become plain numbers against the clock. Setup bounds
# take the slow corner's arrival and hold bounds the fast one's, each on the side that the timer
# itself uses for that check. The credit for the clock path that an output's register shares with
# the reference pin is lost, so the output bounds come out slightly tighter than at sign-off.
set arrival_side {
    input,max {slow late 1}
    input,min {fast early 1}
    output,max {slow early -1}
    output,min {fast late -1}
}
# The writer's own head of comments, which names the session's libraries, gives way to ours.
set references [dict create]
set lines {}
set handle [open $raw r]
foreach line [split [read $handle] \n] {
    if {[llength $lines] == 0 && [string match "#*" $line]} {
        continue
    }
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
            $line -> direction delay clock options pin ports]} {
        set bounds [regexp -all -inline -- {-min|-max} $options]
        if {[llength $bounds] != 1 || [string match *-clock_fall* $options]} {
            error "mode_sdc: cannot turn into a plain number: $line"
        }
        lassign [dict get $arrival_side $direction,[string range $bounds 1 end]] corner side sign
        set arrival [clock_arrival $pin $clock $corner $side]
        dict set references $clock $corner $side $arrival
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s%s" \
            $direction [expr {$delay + $sign * $arrival}] $clock $options $ports]
    }
    lappend lines $line
}
close $handle

# Only ports, clocks and library cells may be named, and nothing may need a Tcl interpreter of ours
set text [join $lines \n]
foreach pattern {{-reference_pin} {get_pins} {get_cells} {get_nets} {\$} {(?n)^\s*(source|proc|if|set)\s}} {
    if {[regexp -- $pattern $text]} {
        error "mode_sdc: the written constraints still match '$pattern'"
    }
}

set arrivals {}
foreach clock [lsort [dict keys $references]] {
    set figures {}
    foreach corner {slow fast} {
        foreach side {early late} {
            if {[dict exists $references $clock $corner $side]} {
                lappend figures [format "%s %s %.3f" $corner $side [dict get $references $clock $corner $side]]
            }
        }
    }
    lappend arrivals "$clock [join $figures {, }] ns"
}

set handle [open $output w]
puts $handle "# $design constraints in $mode mode for chip integration, written by flow/handoff/mode_sdc.tcl from the block's own SDC on its routed layout"
puts $handle "# Port delays count from the clock edge at the block's clock pin and include the block's clock latency: an input delay is its budget plus the clock's arrival at the block's registers (at the register nearest their mean), an output delay is its budget minus that arrival."
puts $handle "# The -max values use the slow corner's arrival and the -min values the fast corner's ([join $arrivals {; }]), so they time setup at slow and hold at fast as the block was signed off. At other corners the arrival differs: input hold at slow then reads pessimistic and output checks read optimistic."
puts $handle "# The Liberty models carry the same latency in their clock tree paths."
puts $handle $text
close $handle
file delete $raw
puts "mode_sdc: $mode constraints written to $output"
