# Early clock taps for the banks
#
# The banks' hold times at the slow corner approach 0.9 ns on B_DIN and the addresses, so with the banks
# balanced against the registers beside them, hold repair puts a chain of buffers on nearly every bank
# input. The banks are instead clocked from higher in the tree: each bank keeps one of its leaf buffers
# for both clock pins, and that buffer moves up to the net that reaches it at least `advance` ns
# earlier at the slow corner. The bank's read paths gain the same time, and paths into the bank lose it.

proc bank_clock_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

proc bank_buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "bank clock: [$inst getName] has no connected input"
}

proc bank_net_loads {net} {
    expr {[llength [$net getITerms]] - 1}
}

# A tap may also be held to a floor, an arrival that it must not beat (the caller takes the latest
# register clock pin less a skew bound). Full nets are passed over on the way up, so the first free net
# that is early enough can lie several levels higher, and a bank whose leaf was early already then
# spends more than the block's flat skew budget. Such a bank stays on the last free net at or after the
# floor, or on its own leaf net.
proc latest_register_clock {clock gate_pattern} {
    set registers [lindex [clock_sink_arrivals $clock slow $gate_pattern] 0]
    if {[llength $registers] == 0} {
        error "bank clock: $clock reaches no register"
    }
    return [tcl::mathfunc::max {*}$registers]
}

proc tap_banks_early {banks clock_pins clock advance fanout_limit {floor ""}} {
    set block [ord::get_db_block]
    foreach bank $banks {
        set pins [lmap name $clock_pins {$bank findITerm $name}]
        set leaf_net [[lindex $pins 0] getNet]
        set leaf [bank_clock_driver $leaf_net]
        if {$leaf eq ""} {
            error "bank clock: [$bank getName] has no clock buffer"
        }

        # One leaf buffer for all clock pins of the bank
        foreach pin [lrange $pins 1 end] {
            set net [$pin getNet]
            if {$net eq $leaf_net} {
                continue
            }
            set other [bank_clock_driver $net]
            $pin disconnect
            $pin connect $leaf_net
            if {$other ne "" && [bank_net_loads $net] == 0} {
                [bank_buffer_input $other] disconnect
                odb::dbInst_destroy $other
                odb::dbNet_destroy $net
            }
        }

        # Move the leaf buffer up the tree
        set pin_name "[$bank getName]/[[[lindex $pins 0] getMTerm] getName]"
        set arrival [late_clock_arrival [get_pins $pin_name] $clock slow]
        set input [bank_buffer_input $leaf]
        set net [$input getNet]
        set chosen $net
        while {1} {
            set driver [bank_clock_driver $net]
            if {$driver eq ""} {
                break
            }
            set upper [[bank_buffer_input $driver] getNet]
            if {[bank_net_loads $upper] >= $fanout_limit} {
                set net $upper
                continue
            }
            set driver_pin [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"]
            set upper_arrival [late_clock_arrival $driver_pin $clock slow]
            if {$floor ne "" && $upper_arrival < $floor} {
                break
            }
            set chosen $upper
            if {$upper_arrival <= $arrival - $advance} {
                break
            }
            set net $upper
        }
        if {$chosen ne [$input getNet]} {
            $input disconnect
            $input connect $chosen
        }
        puts [format "bank clock: %s on %s from %s, %.3f ns before the move" [$bank getName] [$leaf getName] \
            [$chosen getName] $arrival]
    }
}
