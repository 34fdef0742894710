# Spare-cell clusters placed in the base flow ahead of the clock tree, sourced after the level's plan

set base_spares_lib [file dirname [info script]]
source [file join $base_spares_lib functional_eco.tcl]
source [file join $base_spares_lib spare_cells.tcl]

# A grid region of {east_of MASTER} is the die east of every instance of MASTER, over the die's
# height, so that it follows the outline and the partitions' placement. Any other region (core, or
# a box in um) goes to the grid as it is.
proc base_spare_region {region} {
    if {[lindex $region 0] ne "east_of"} {
        return $region
    }
    set master [lindex $region 1]
    set east ""
    foreach inst [[eco_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set x [[$inst getBBox] xMax]
            if {$east eq "" || $x > $east} {
                set east $x
            }
        }
    }
    if {$east eq ""} {
        error "spares: no instance of $master bounds the region"
    }
    set die [[eco_block] getDieArea]
    return [list [spare_um $east] [spare_um [$die yMin]] [spare_um [$die xMax]] [spare_um [$die yMax]]]
}

proc place_spare_clusters {level} {
    global spare_grid spare_macro_halo spare_clock spare_clock_pin spare_distance
    set block [eco_block]
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [$inst getLocation]
    }

    # Clusters on the grid
    set grid $spare_grid($level)
    set region [base_spare_region [dict get $grid region]]
    set points [spare_grid_points [dict get $grid columns] [dict get $grid rows] $region $spare_macro_halo]
    set clusters {}
    set spares {}
    set flops {}
    foreach point $points {
        lassign [spare_cluster [llength $clusters] $point] prefix cells cluster_flops
        lappend clusters [list $point $cells]
        lappend spares {*}$cells
        lappend flops {*}$cluster_flops
    }
    if {$region eq "core"} {
        set region [lmap edge {xMin yMin xMax yMax} {spare_um [[$block getCoreArea] $edge]}]
    }
    puts [format "spares: %d clusters, %d cells over %.0f,%.0f to %.0f,%.0f um" [llength $clusters] [llength $spares] \
        {*}$region]

    # Legalization
    # Every other cell is locked meanwhile. Cells that the legalizer still moves are counted.
    eco_legalize $spares
    check_placement -verbose
    set moved 0
    dict for {name location} $placed {
        if {[[$block findInst $name] getLocation] ne $location} {
            incr moved
        }
    }
    set farthest 0
    foreach cluster $clusters {
        lassign $cluster point cells
        lassign $point x y
        foreach inst $cells {
            lassign [eco_centre $inst] cell_x cell_y
            set farthest [expr {max($farthest, abs($cell_x - $x) + abs($cell_y - $y))}]
        }
    }
    puts [format "spares: %d placed cells moved, spares at most %.1f um from their grid point" $moved \
        [spare_um $farthest]]

    # The spares keep their sites from here on, so that the later stages legalize around them and the
    # lists below stay true to the final layout.
    foreach inst $spares {
        $inst setPlacementStatus FIRM
    }

    # Clock
    # The flops join the clock port's own net, from which the tree builder takes its sinks. A net that
    # a cell drives would already be a branch, possibly a gated one.
    set term [$block findBTerm $spare_clock]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "spares: no port net of $spare_clock"
    }
    set clock_net [$term getNet]
    set driver [spare_driver $clock_net]
    if {$driver ne ""} {
        error "spares: [$clock_net getName] is driven by [[$driver getInst] getName], not by the port alone"
    }
    foreach flop $flops {
        [$flop findITerm $spare_clock_pin] connect $clock_net
    }

    # Protection
    # The flops stay free until the tree stands, because the tree builder leaves a dont_touch sink out.
    set free [dict create]
    foreach flop $flops {
        dict set free [$flop getName] 1
    }
    set tie_nets 0
    foreach inst $spares {
        if {![dict exists $free [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                incr tie_nets
            }
        }
    }
    set held [expr {[llength $spares] - [llength $flops]}]
    puts "spares: [llength $flops] flops on [$clock_net getName], $held cells and $tie_nets tie nets dont_touch"

    # Plan figures
    set placed_cells 0
    set cell_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr placed_cells
        }
    }
    set functional [llength [lsearch -all -inline -not -glob [lmap inst $spares {$inst getName}] *_tie*]]
    puts [format "spares: %d functional, %.2f%% of %d placed cells; %.0f um2, %.2f%% of %.0f um2 of standard cells" \
        $functional [expr {100.0 * $functional / $placed_cells}] $placed_cells \
        $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
    lassign [spare_register_distances $flops] worst worst_register
    puts [format "spares: farthest register %s, %.1f um from a spare flop (plan %g um)" $worst_register $worst \
        $spare_distance]
    if {$worst > $spare_distance} {
        error "spares: $worst_register lies farther than $spare_distance um from a spare flop"
    }

    # Lists for the checks and the hand-off
    set folder [file join [flow_env FLOW_BUILD] spares]
    file mkdir $folder
    set handle [open [file join $folder clusters.tsv] w]
    puts $handle "cluster\tgrid_x_um\tgrid_y_um"
    foreach cluster $clusters {
        lassign $cluster point cells
        lassign $point x y
        puts $handle [format "%s\t%.2f\t%.2f" [lindex [split [[lindex $cells 0] getName] _] 1] [spare_um $x] [spare_um $y]]
    }
    close $handle
    set handle [open [file join $folder cells.tsv] w]
    puts $handle "instance\tmaster\tx_um\ty_um\tcluster"
    foreach inst $spares {
        lassign [$inst getLocation] x y
        puts $handle [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] [spare_um $x] \
            [spare_um $y] [lindex [split [$inst getName] _] 1]]
    }
    close $handle
}

# After the tree
# The banks' early taps and the stores join leaves once the tree stands. A spare flop on such a leaf,
# on a gated one or on one over the fanout limit moves to the nearest leaf that the plan allows, and
# every flop is then dont_touch like the rest of its cluster.
proc hold_spare_flops {} {
    global spare_clock spare_clock_pin spare_clock_fanout
    set flops {}
    foreach inst [[eco_block] getInsts] {
        if {[string match spare_c*_flop* [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] == 0} {
        error "spares: no spare flop in the layout"
    }
    set leaves [dict create]
    foreach net [spare_clock_leaves $spare_clock $spare_clock_pin] {
        dict set leaves [$net getName] $net
    }

    set moved 0
    set used [dict create]
    foreach flop $flops {
        set pin [$flop findITerm $spare_clock_pin]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "spares: [$flop getName]/$spare_clock_pin is unclocked"
        }
        if {![dict exists $leaves [$net getName]] || [eco_loads $net] > $spare_clock_fanout} {
            set from [$net getName]
            $pin disconnect
            lassign [spare_join_clock $flop [dict values $leaves] $spare_clock_pin $spare_clock_fanout] net distance
            puts [format "spares: %s moves from %s to %s, %.1f um from its nearest pin" [$flop getName] $from \
                [$net getName] [spare_um $distance]]
            incr moved
        }
        dict set used [$net getName] 1
        $flop setDoNotTouch 1
    }
    puts "spares: [llength $flops] flops on [dict size $used] leaves of $spare_clock, $moved moved,\
        every flop dont_touch"
}
