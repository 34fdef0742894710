# Functional ECO on a routed database: the edit list's commands, the sweep of dead logic, the
# placement of the new cells among locked ones and the scan stitch of new flops

namespace eval eco {
    variable new_cells {}
    variable touched_nets {}
    variable sibling_pins {}
    variable scan_flops {}
    variable rewired_nets {}
    variable removed_cells {}
    variable boundary_loads {}
}

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco::touched_nets [$net getName] $net
    }
}

# The database keeps the brackets of a flattened name escaped, as the netlist reader writes them.
proc eco_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_instance {name} {
    set inst [[eco_block] findInst [eco_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
    }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# The layout's net for a reference of the edit list
proc eco_net {kind args} {
    set block [eco_block]
    switch -- $kind {
        new {
            set name [lindex $args 0]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        register - macro {
            lassign $args inst_name pin
            set net [[eco_iterm [eco_instance $inst_name] $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $inst_name/$pin drives no net"
            }
            return $net
        }
        port {
            set term [$block findBTerm [lindex $args 0]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                error "eco: no port net [lindex $args 0]"
            }
            return [$term getNet]
        }
        default {
            error "eco: unknown reference $kind"
        }
    }
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set name [eco_name $name]
    if {[[eco_block] findInst $name] ne "NULL"} {
        error "eco: $name exists already"
    }
    lappend ::eco::new_cells [odb::dbInst_create [eco_block] $master $name]
}

# A pin on a clock, reset or enable tree is joined once the cell is placed, to the nearest sibling's net.
proc eco_pin {cell pin kind args} {
    set iterm [eco_iterm [eco_instance $cell] $pin]
    if {$kind eq "sibling"} {
        lappend ::eco::sibling_pins [list $cell $pin {*}$args]
        return
    }
    eco_join $iterm $kind {*}$args
}

# Loads of the change on nets of the released layout wait for eco_join_boundary, which keeps those
# nets within the fanout limit. Nets of the change are joined at once.
proc eco_join {iterm kind args} {
    set net [eco_net $kind {*}$args]
    if {$kind eq "new"} {
        $iterm connect $net
        eco_touch $net
    } else {
        dict lappend ::eco::boundary_loads [$net getName] $iterm
    }
}

proc eco_join_boundary {fanout_limit buffer_master prefix} {
    set block [eco_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set count 0
    dict for {name iterms} $::eco::boundary_loads {
        set net [$block findNet $name]
        set loads [eco_loads $net]
        if {$loads + [llength $iterms] <= $fanout_limit} {
            foreach iterm $iterms {
                $iterm connect $net
            }
            eco_touch $net
            continue
        }
        set groups [expr {([llength $iterms] + $fanout_limit - 1) / $fanout_limit}]
        if {$loads + $groups > $fanout_limit} {
            error "eco: $name has $loads loads, no room for the change's [llength $iterms] or a buffer"
        }
        for {set group 0} {$group < $groups} {incr group} {
            incr count
            set buffer [odb::dbInst_create $block $master ${prefix}_fanout_$count]
            set buffered [odb::dbNet_create $block ${prefix}_fanout_net_$count]
            [eco_iterm $buffer A] connect $net
            [eco_iterm $buffer X] connect $buffered
            foreach iterm [lrange $iterms [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]] {
                $iterm connect $buffered
            }
            lappend ::eco::new_cells $buffer
            eco_touch $buffered
        }
        eco_touch $net
        puts "eco: $name drives the change's [llength $iterms] loads through $groups buffers"
    }
    return $count
}

# A kept register whose input logic changed: its pin leaves the old cone for the new one
proc eco_rewire {register pin kind args} {
    set iterm [eco_iterm [eco_instance $register] $pin]
    set old [$iterm getNet]
    $iterm disconnect
    eco_touch $old
    lappend ::eco::rewired_nets $old
    eco_join $iterm $kind {*}$args
}

proc eco_scan {flop siblings} {
    lappend ::eco::scan_flops [list $flop $siblings]
}

# Dead logic
# A gate, buffer or tie cell whose outputs reach nothing is removed, back through its inputs.
# Antenna diodes on a dead net go with it.
proc eco_is_diode {inst} {
    return [string match *antenna* [[$inst getMaster] getName]]
}

proc eco_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

proc eco_sweep {nets} {
    set removed {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[eco_net_loads $net] > 0} {
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [eco_is_diode [$iterm getInst]]} {
                lappend removed [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        foreach inst $drivers {
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                continue
            }
            set live 0
            set inputs {}
            foreach iterm [$inst getITerms] {
                set pin_net [$iterm getNet]
                if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isOutputSignal] && $pin_net ne $net && [eco_net_loads $pin_net] > 0} {
                    set live 1
                }
                if {[$iterm isInputSignal]} {
                    lappend inputs $pin_net
                }
            }
            if {$live} {
                continue
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach input $inputs {
                eco_touch $input
                lappend nets $input
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::eco::touched_nets [$net getName]
            odb::dbNet_destroy $net
        }
    }
    set ::eco::removed_cells [concat $::eco::removed_cells $removed]
    return $removed
}

# Placement of the new cells
# Each new cell starts at the mean of the cells it shares a net with, found over a few rounds
# because new cells lean on each other; clock, reset and enable trees and wide nets are left out.
proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_seed_placement {rounds max_pins} {
    set new [dict create]
    foreach inst $::eco::new_cells {
        dict set new [$inst getName] 1
    }
    set skip [dict create]
    foreach entry $::eco::sibling_pins {
        dict set skip "[lindex $entry 0]/[lindex $entry 1]" 1
    }
    set die [[eco_block] getCoreArea]
    set positions [dict create]
    foreach inst $::eco::new_cells {
        dict set positions [$inst getName] {}
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $::eco::new_cells {
            set xs 0
            set ys 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                if {[dict exists $skip "[$inst getName]/[[$iterm getMTerm] getName]"]} {
                    continue
                }
                if {[llength [$net getITerms]] > $max_pins} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $new [$other_inst getName]]} {
                        set point [dict get $positions [$other_inst getName]]
                        if {$point eq {}} {
                            continue
                        }
                    } else {
                        set point [eco_centre $other_inst]
                    }
                    incr xs [lindex $point 0]
                    incr ys [lindex $point 1]
                    incr count
                }
                foreach term [$net getBTerms] {
                    set box [$term getBBox]
                    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set positions [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
            }
        }
    }
    foreach inst $::eco::new_cells {
        set point [dict get $positions [$inst getName]]
        if {$point eq {}} {
            error "eco: [$inst getName] shares no net with a placed cell"
        }
        $inst setLocation [lindex $point 0] [lindex $point 1]
        $inst setPlacementStatus PLACED
    }
}

# Detailed placement with every other cell locked, so that only the given cells move
proc eco_legalize {movable} {
    set keep [dict create]
    foreach inst $movable {
        dict set keep [$inst getName] 1
    }
    set held {}
    foreach inst [[eco_block] getInsts] {
        if {[dict exists $keep [$inst getName]]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED SUGGESTED}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $movable] cells placed with [llength $held] others locked"
}

proc eco_distance {first second} {
    lassign [eco_centre $first] x1 y1
    lassign [eco_centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Clock, reset and scan enable pins join the tree net of the nearest sibling whose net has room
# under the fanout limit, so that no leaf of a built tree drives more than it may.
proc eco_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc eco_tree_net {inst sibling_pin siblings fanout_limit} {
    foreach name [lsort -command [list eco_compare_distance $inst] $siblings] {
        set sibling [eco_instance $name]
        set net [[eco_iterm $sibling $sibling_pin] getNet]
        if {$net ne "NULL" && [eco_loads $net] < $fanout_limit} {
            return [list $net $sibling]
        }
    }
    error "eco: no net of a sibling of [$inst getName] at $sibling_pin has room for another load"
}

proc eco_join_trees {fanout_limit} {
    foreach entry $::eco::sibling_pins {
        lassign $entry cell pin sibling_pin siblings
        set inst [eco_instance $cell]
        lassign [eco_tree_net $inst $sibling_pin $siblings $fanout_limit] net sibling
        [eco_iterm $inst $pin] connect $net
        eco_touch $net
        puts "eco: $cell/$pin joins [$net getName] beside [$sibling getName]"
    }
}

# Scan stitch
# A new flop goes into the chain right after its nearest sibling that feeds another flop's scan
# input directly, and takes that sibling's scan enable net.
proc eco_scan_successor {flop} {
    set net [[eco_iterm $flop Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_stitch_scan {fanout_limit} {
    foreach entry $::eco::scan_flops {
        lassign $entry name siblings
        set flop [eco_instance $name]
        set candidates [lsort -command [list eco_compare_distance $flop] $siblings]
        set before ""
        foreach candidate $candidates {
            set inst [eco_instance $candidate]
            if {[eco_scan_successor $inst] ne ""} {
                set before $inst
                break
            }
        }
        if {$before eq ""} {
            error "eco: no sibling of $name feeds a scan input directly"
        }
        set successor [eco_scan_successor $before]
        set chain_net [[eco_iterm $before Q] getNet]
        $successor disconnect
        $successor connect [[eco_iterm $flop Q] getNet]
        [eco_iterm $flop SCD] connect $chain_net
        set enable [eco_iterm $flop SCE]
        if {[$enable getNet] ne "NULL"} {
            $enable disconnect
        }
        lassign [eco_tree_net $flop SCE $siblings $fanout_limit] enable_net
        $enable connect $enable_net
        eco_touch $chain_net
        eco_touch [[eco_iterm $flop Q] getNet]
        eco_touch $enable_net
        puts "eco: scan $name follows [$before getName], ahead of [[$successor getInst] getName], enable [$enable_net getName]"
    }
}

proc eco_compare_distance {flop first second} {
    set a [eco_distance $flop [eco_instance $first]]
    set b [eco_distance $flop [eco_instance $second]]
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : [string compare $first $second])}]
}

# Routing of what changed
# The wires of every net whose pins changed are removed, so that the router draws them anew.
proc eco_clear_touched_wires {} {
    set cleared 0
    dict for {name net} $::eco::touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: wires of $cleared changed nets removed, [dict size $::eco::touched_nets] nets changed"
    return $cleared
}

# Names of cells and nets, one a line, for the reports and the stages after
proc eco_write_list {path items} {
    set handle [open $path w]
    foreach item $items {
        puts $handle $item
    }
    close $handle
}

# Timing of what the change touched
# Ends under a margin, each with the worst path's start, and whether that path runs through a
# cell or net of the change
proc eco_changed_objects {folder} {
    set objects [dict create]
    foreach file {added.txt nets.txt} {
        set handle [open [file join $folder $file] r]
        foreach name [split [string trim [read $handle]] \n] {
            if {$name ne ""} {
                dict set objects [string map {\\ {}} $name] 1
            }
        }
        close $handle
    }
    return $objects
}

# A path counts as changed where a cell or net of the change lies on its data path, or on a pin of
# its launching or capturing cell, which takes in the clock leaves that new registers joined.
proc eco_path_is_changed {path objects} {
    foreach end [list [$path startpoint] [$path endpoint]] {
        foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end]]] {
            if {[dict exists $objects [string map {\\ {}} [get_full_name $net]]]} {
                return 1
            }
        }
    }
    foreach point [$path points] {
        set pin [$point pin]
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne "" && [dict exists $objects [string map {\\ {}} [get_full_name $inst]]]} {
            return 1
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $objects [string map {\\ {}} [get_full_name $net]]]} {
            return 1
        }
    }
    return 0
}

proc eco_ends_under {kind corner margin objects} {
    set delay [expr {$kind eq "hold" ? "min" : "max"}]
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [list [get_full_name [$path endpoint]] [sta::format_time [$path slack] 3] \
            [get_full_name [$path startpoint]] [eco_path_is_changed $path $objects]]
    }
    return $ends
}

proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[eco_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Nets whose pins differ from a snapshot of eco_net_pins
proc eco_touch_changed_since {before} {
    set after [eco_net_pins]
    set changed 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            eco_touch [[eco_block] findNet $name]
            incr changed
        }
    }
    return $changed
}

# Cells that a repair step added: every instance whose name a snapshot of eco_instance_names lacks
proc eco_instance_names {} {
    set names [dict create]
    foreach inst [[eco_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc eco_instances_since {names} {
    set added {}
    foreach inst [[eco_block] getInsts] {
        if {![dict exists $names [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

# A routed database by its path, with the slow and fast corners loaded together
proc eco_load_routed {path} {
    define_corners slow fast
    read_physical_libraries
    foreach corner {slow fast} {
        foreach liberty [flow_env LIB_[string toupper $corner]] {
            read_liberty -corner $corner $liberty
        }
    }
    read_db $path
    read_sdc [flow_env SDC]
    read_parasitics_model
    apply_dont_use
}

# Detailed route of what changed; router markers stop the stage, and the antenna violations are
# returned for the caller to judge
proc eco_route_checked {name bottom_layer top_layer} {
    set report [flow_report_path $name.drc.rpt]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report
    detailed_route -check_only -output_drc $report
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "$name: $violations router violations left"
    }
    return [check_antennas -report_file [flow_report_path $name.antenna.rpt]]
}
