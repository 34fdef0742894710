# Spare-cell clusters on a released routed database, with every released cell locked

set flow_lib [file join [file dirname [info script]] .. .. flow lib]
source [file join $flow_lib flow.tcl]
set level [flow_env SPARE_LEVEL]
set level_flow [file join [file dirname [info script]] .. .. flow $level]
source [file join $flow_lib functional_eco.tcl]
source [file join $flow_lib spare_cells.tcl]
source [file join $level_flow settings design.tcl]
source [file join $level_flow settings route.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Released routed database
set ::clock_tree_built 1
eco_load_routed [flow_env SPARE_START]
if {[info exists trunk_layers]} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
} else {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}
set released_cells [llength [lsearch -all -inline -not [lmap inst [[eco_block] getInsts] {
    expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] ? "" : $inst}}] ""]]

remove_fillers
global_route -start_incremental

# Clusters on the grid
set grid $spare_grid($level)
set points [spare_grid_points [dict get $grid columns] [dict get $grid rows] [dict get $grid region] $spare_macro_halo]
set clusters {}
set spares {}
set flops {}
foreach point $points {
    lassign [spare_cluster [llength $clusters] $point] prefix cells cluster_flops
    lappend clusters [list $prefix {*}$point]
    lappend spares {*}$cells
    lappend flops {*}$cluster_flops
}
puts "spares: [llength $clusters] clusters, [llength $spares] cells"
eco_legalize $spares

# Spare flops on ungated leaves of the clock tree
set leaves [spare_clock_leaves $spare_clock $spare_clock_pin]
puts "spares: [llength $leaves] ungated leaves of $spare_clock"
set touched {}
foreach flop $flops {
    lassign [spare_join_clock $flop $leaves $spare_clock_pin $spare_clock_fanout] net distance
    dict set touched [$net getName] $net
    puts "spares: [$flop getName] joins [$net getName], [format %.1f [spare_um $distance]] um from its nearest pin"
}

# Released cells and wires stay; only the clock leaves that gained a sink are routed again
foreach inst $spares {
    $inst setDoNotTouch 1
}
set spare_nets {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
            dict set spare_nets [$net getName] 1
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

filler_placement $fill_cells
global_connect
global_route -end_incremental
check_placement -verbose
set antennas [eco_route_checked spares $min_signal_layer $max_signal_layer]
if {$antennas > 0} {
    error "spares: $antennas antenna violations"
}
check_supplies

# Plan figures
lassign [spare_register_distances $flops] worst worst_register
set spare_area 0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set cell_area 0
foreach inst [[eco_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set functional [llength [lsearch -all -inline -not [lmap inst $spares {expr {[string match *_tie* [$inst getName]] ? "" : $inst}}] ""]]
puts [format "spares: %d cells (%d functional, %.2f%% of %d released cells), %.0f um2 (%.2f%% of %.0f um2 of standard cells)" \
    [llength $spares] $functional [expr {100.0 * $functional / $released_cells}] $released_cells \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spares: farthest register %s, %.1f um from a spare flop (plan %d um)" $worst_register $worst $spare_distance]
if {$worst > $spare_distance} {
    error "spares: $worst_register lies farther than $spare_distance um from a spare flop"
}

# Lists for the checks and the hand-off
set folder [file join [flow_env FLOW_BUILD] spares]
file mkdir $folder
set handle [open [file join $folder clusters.tsv] w]
puts $handle "cluster\tgrid_x_um\tgrid_y_um"
foreach cluster $clusters {
    lassign $cluster prefix x y
    puts $handle [format "%s\t%.2f\t%.2f" [string range $prefix 6 end] [spare_um $x] [spare_um $y]]
}
close $handle
set handle [open [file join $folder cells.tsv] w]
puts $handle "instance\tmaster\tx_um\ty_um\tcluster"
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $handle [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] [spare_um $x] [spare_um $y] \
        [lindex [split [$inst getName] _] 1]]
}
close $handle
eco_write_list [file join $folder nets.txt] [lsort [concat [dict keys $touched] [dict keys $spare_nets]]]
save_stage eco
