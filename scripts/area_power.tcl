# Flop power with sign-off's workload activity, as annotated and with only the clock pin switching
#
# area_power.py writes the variables libs, netlist, top, spef, ports, activity, flop_names, result and
# clock_pins (a dict of master to clock pin names) before it sources this file in sta.

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# Sign-off's activity file fills an array in a namespace of its own.
namespace eval ::so {}
source $activity

set wanted [dict create]
set handle [open $flop_names r]
foreach name [split [read $handle] \n] {
    if {$name ne ""} {
        dict set wanted $name 1
    }
}
close $handle

set scene [sta::cmd_scene]
set flops {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $wanted $name]} {
        lappend flops $inst $name
    }
}

# As annotated
set before [dict create]
set clock_net [dict create]
set clock_cap [dict create]
set nets [dict create]
set held {}
foreach {inst name} $flops {
    dict set before $name [lrange [sta::instance_power $inst $scene] 0 2]
    set clocks [dict get $clock_pins [get_property $inst ref_name]]
    dict set clock_net $name -
    dict set clock_cap $name 0.0
    foreach pin [get_pins -of_objects $inst] {
        if {[lsearch -exact $clocks [get_property $pin lib_pin_name]] < 0} {
            if {[get_property $pin direction] in {input output}} {
                lappend held $pin [lindex [get_property $pin activity] 1]
            }
            continue
        }
        dict set clock_cap $name [sta::capacitance_ui_sta [get_property [$pin liberty_port] capacitance]]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set net_name [string map {\\ {}} [get_full_name $net]]
            dict set clock_net $name $net_name
            dict set nets $net_name $net
        }
    }
}

# Data held still
# Density goes to zero on every pin but the clock, and the duty stays, so the
# clock pin's state-dependent tables are weighted as before. The duties are
# read beforehand, because reading an activity after a change propagates
# them all again.
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0.0 $duty
}

set out [open $result w]
foreach {inst name} $flops {
    set after [lrange [sta::instance_power $inst $scene] 0 2]
    puts $out [join [list flop $name [dict get $clock_net $name] {*}[dict get $before $name] {*}$after \
        [get_property $inst ref_name] [dict get $clock_cap $name]] \t]
}
dict for {net_name net} $nets {
    puts $out [join [list net $net_name [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]] \t]
}
close $out
puts "AREA_POWER DONE [expr {[llength $flops] / 2}] flops"
