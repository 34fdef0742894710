# Ports of a top: the output ports' hold budget in the flow and the port buffers kept after repair

# Output ports' hold budget in the flow
# Port budgets count from the mean clock arrival of the level's registers. At a top the partitions
# are macros, so that mean is the top's own registers'; in flat timing it is every register's of the
# block, most of them partition registers, whose mean lies later at the fast corner. The flow
# therefore lowers the minimum output delay of port_hold_ports by port_hold_margin while it repairs
# hold, from the same reference pin that the constraints take, and puts the constraints' value
# (port_hold_min, 0 where unset) back afterwards. The constraints themselves stay as they are.
proc port_hold_budget {} {
    if {![info exists ::port_hold_ports] || ![info exists ::port_hold_margin]} {
        return {}
    }
    set base 0.0
    if {[info exists ::port_hold_min]} {
        set base $::port_hold_min
    }
    set reference [at_mean_arrival $::port_hold_clock]
    set ports [get_ports $::port_hold_ports]
    set_output_delay {*}$reference -min [expr {$base - $::port_hold_margin}] $ports
    set from "the clock's edge"
    if {[llength $reference] > 2} {
        set from [get_full_name [lindex $reference 3]]
    }
    puts "port hold: [llength $ports] output ports held [format %.3f $::port_hold_margin] ns more, from $from"
    list $reference $ports $base
}

proc port_hold_release {budget} {
    if {$budget eq {}} {
        return
    }
    lassign $budget reference ports base
    set_output_delay {*}$reference -min $base $ports
}

# Port buffers kept
# Setup repair can take an input port's buffer into a new buffer tree and leave the port net
# driving registers directly. Each input port net whose loads are not all buffers gets a buffer
# after the port again, and each output port whose net has another load, or a driver that is not a
# buffer, gets a buffer before the port. The ports named in skip_ports (the clocks) are left out.
proc mend_port_buffers {buffer_cell buffer_pattern skip_ports} {
    set block [ord::get_db_block]
    set mended 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in $skip_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                lappend loads $iterm
            }
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set tag [regsub -all {[^A-Za-z0-9_]} $name _]
        if {[$bterm getIoType] eq "INPUT"} {
            set logic 0
            foreach iterm $loads {
                if {![string match $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
                    set logic 1
                }
            }
            if {!$logic} continue
            insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location $place \
                -buffer_name port_in_$tag -net_name port_in_${tag}_net
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            if {[llength $drivers] == 1 && [llength $loads] == 0
                && [string match $buffer_pattern [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
            # The port keeps a net of its own name; the old net, with the logic, is renamed.
            set master [[ord::get_db] findMaster $buffer_cell]
            set buffer [odb::dbInst_create $block $master port_out_$tag]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net_name [$net getName]
            $net rename port_out_${tag}_net
            set port_net [odb::dbNet_create $block $net_name]
            $bterm disconnect
            $bterm connect $port_net
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $port_net
                }
            }
        } else {
            continue
        }
        incr mended
        puts "port buffers: $name buffered again"
    }
    puts "port buffers: $mended ports buffered again"
    return $mended
}
