# Top clock tree: trunk from the southwest corner along the horizontal channel, partition taps, one local
# tree balanced to the partitions' latency, stores on the register tree, ring_clk tree, then repair

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib ports.tcl]
source [file join [file dirname [info script]] .. lib top_corners.tcl]
source [file join [file dirname [info script]] .. lib top_layout.tcl]
source [flow_settings design.tcl]
source [flow_settings floorplan.tcl]
source [flow_settings clock.tcl]

load_stage_corners place
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
set block [ord::get_db_block]

# A net never takes the name of the buffer that drives it: in the netlist a
# wire and a cell of one name collide.
proc clock_net {name} {
    odb::dbNet_create [ord::get_db_block] ${name}_net
}

proc drive {inst net} {
    [$inst findITerm X] connect $net
}

proc feed {inst net} {
    [$inst findITerm A] connect $net
}

set clock_net [[$block findBTerm core_clk] getNet]
set north_row_bottom [lindex [micron_box [$block findInst u_quad0]] 1]
set south_row_top [lindex [micron_box [$block findInst u_quad3]] 3]
set channel_y [expr {($north_row_bottom + $south_row_top) / 2}]

# Sinks of the port net
# The partitions' clock pins go to the taps, the top's registers and clock gates to the local trees, and the
# stores' clock pins wait until the register tree stands.
set partition_pins {}
set store_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partition_pins $iterm
    } elseif {[$master getName] eq $store_master} {
        lappend store_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $partition_pins] != 4 || [llength $store_pins] != 4} {
    error "clock: core_clk reaches [llength $partition_pins] partition pins and [llength $store_pins] store pins"
}
foreach iterm [concat $partition_pins $store_pins $register_pins] {
    $iterm disconnect
}

# Root and west border
set root [row_cell clock_root $trunk_buffer $root_x 0.0 FIRM]
feed $root $clock_net
set riser [clock_net clock_riser]
drive $root $riser
set turn [row_cell clock_turn $trunk_buffer $root_x $channel_y FIRM]
feed $turn $riser

# Channel trunk and partition taps
# Repeaters stand on the trunk's row under each column's clock pins and halfway between the columns, so no
# stretch of the 3.3 mm trunk is longer than about 820 um. Each partition pin gets a tap of its own in the
# channel row beside it, fed from the trunk net at its column. A view written before the partition's own
# tree shows all of its registers at core_clk (5.2 pF), which one buffer per column cannot drive.
set columns {}
foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] ok x y
    dict lappend columns [microns $x] $iterm
}
set column_x [lsort -real [dict keys $columns]]
set repeater_x {}
foreach x $column_x {
    if {[llength $repeater_x] > 0} {
        lappend repeater_x [expr {([lindex $repeater_x end] + $x) / 2}]
    }
    lappend repeater_x $x
}
set mouth_x [expr {[lindex [micron_box [$block findInst u_quad0]] 2] + $mouth_offset}]

set trunk_nets [list $riser]
set net [clock_net clock_trunk_0]
drive $turn $net
lappend trunk_nets $net
set tap_nets {}
set taps {}
set tap_partitions {}
set index 0
foreach x $repeater_x {
    incr index
    set repeater [row_cell clock_trunk_repeater_$index $trunk_buffer $x $channel_y FIRM]
    open_blockage_under $repeater
    feed $repeater $net
    set net [clock_net clock_trunk_$index]
    drive $repeater $net
    lappend trunk_nets $net
    if {![dict exists $columns $x]} continue
    foreach iterm [dict get $columns $x] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set y [expr {[microns $pin_y] > $channel_y ? $north_row_bottom - 0.5 * $row_height - $tap_row_clearance
                                                   : $south_row_top + 0.5 * $row_height + $tap_row_clearance}]
        set name clock_tap_[[$iterm getInst] getName]
        set tap [row_cell $name $trunk_buffer [expr {$x - 4 * $site_width}] $y FIRM]
        open_blockage_under $tap
        feed $tap $net
        set tap_net [clock_net $name]
        drive $tap $tap_net
        $iterm connect $tap_net
        lappend tap_nets $tap_net
        lappend taps $tap
        lappend tap_partitions [[$iterm getInst] getName]
    }
}

# Mouth and local roots
set mouth [row_cell clock_mouth $trunk_buffer $mouth_x $channel_y FIRM]
feed $mouth $net
set mouth_net [clock_net clock_mouth]
drive $mouth $mouth_net
lappend trunk_nets $mouth_net
set trunk_nets [concat $trunk_nets $tap_nets]

# One local root at the centroid of the top's sinks, so that the tree builder balances them all in one tree.
# Two roots split at the channel were each balanced only to their own deepest gated branch, and the
# linker, which straddles the channel, came out 0.45 ns later in the north than in the south.
set sum_x 0.0
set sum_y 0.0
foreach iterm $register_pins {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
}
set count [llength $register_pins]
set local_x [expr {$sum_x / $count}]
set local_y [expr {$sum_y / $count}]
set local [row_cell clock_local_top $local_buffer $local_x $local_y PLACED]
feed $local $mouth_net
set net [clock_net clock_local_top]
drive $local $net
foreach iterm $register_pins {
    $iterm connect $net
}
set local_nets [dict create top $net]
puts "clock: local root at ([format %.0f $local_x], [format %.0f $local_y]) for $count sinks"

# Trunk rule
# Double width and spacing on Metal5 keep the 3.3 mm trunk's delay and coupling low.
create_ndr -name clock_trunk -width [list $trunk_layer [expr {2 * $trunk_wire_width}]] \
    -spacing [list $trunk_layer [expr {2 * $trunk_wire_spacing}]]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]

# Local tree and the ring_clk tree
# With -clk_nets the tree builder leaves every net that is not listed unbuffered, and balances a gate's
# branch only when the branch already stands. The gated nets are therefore built first, and the local
# net and the ring_clk port net second, with the gates and their trees as sinks.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend gated_nets [$gated getName]
        }
    }
}
set root_nets [concat [lmap net [dict values $local_nets] { $net getName }] \
    [list [[[$block findBTerm ring_clk] getNet] getName]]]
# The router's own options for the tree builder, such as its skew bound, come from the build.
set tree_options {}
if {[info exists ::env(TREE_BUILDER_OPTIONS)]} {
    set tree_options $::env(TREE_BUILDER_OPTIONS)
}
puts "clock: [llength $gated_nets] gated nets, then [llength $root_nets] root nets, options {$tree_options}"
set tree_root $local_buffer
if {[info exists tree_root_buffer]} {
    set tree_root $tree_root_buffer
}
foreach nets [list $gated_nets $root_nets] {
    clock_tree_synthesis -clk_nets $nets -buf_list $tree_buffers -root_buf $tree_root \
        -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
        -distance_between_buffers $tree_buffer_distance -apply_ndr none {*}$tree_options
}

# Stores on the register tree
# Each store clock pin joins the leaf net of the nearest ungated register that has room under the fanout limit,
# so that the store is clocked with its registers and not on a macro tree of its own.
proc leaf_with_room {iterm limit} {
    lassign [$iterm getAvgXY] ok x y
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        # Only leaves of the local tree: a leaf behind a clock gate stops whenever its gate does.
        if {![string match *clock_local_* [$net getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        lappend candidates [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $net]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set net [lindex $candidate 1]
        if {[llength [$net getITerms]] - 1 < $limit} {
            return $net
        }
    }
    error "clock: no leaf net with room near [pin_name $iterm]"
}
foreach iterm $store_pins {
    set leaf [leaf_with_room $iterm $tree_fanout_limit]
    $iterm connect $leaf
    puts "clock: [pin_name $iterm] on [$leaf getName]"
}

# Balance against the partitions
# A partition register is clocked at the pin's arrival plus the view's own tree delay. The earlier side
# gets buffer stages at its root until the middles of the two ranges are within the tolerance.
# Arrivals come from a global route of the whole top. The placement estimate put the taps about 0.8 ns
# and the top's registers about 1.1 ns later than extraction did, and the east taps later than the west
# ones where the routed trunk has them earlier, so a balance on it padded the wrong taps.
set ::clock_tree_built 1
read_sdc [flow_env SDC]
proc estimate_clock_arrivals {} {
    global_route
    estimate_parasitics -global_routing
}

set view_delay [partition_tree_delay $partition_master]
set view_delay_min [partition_tree_delay $partition_master min]

# A tap is padded ahead of its input, by a buffer beside it in the same row.
proc pad_tap {tap master name} {
    set block [ord::get_db_block]
    set input [$tap findITerm A]
    set trunk_net [$input getNet]
    lassign [$tap getLocation] x y
    set pad [row_cell $name $master [microns [expr {$x + [[$tap getMaster] getWidth]}]] [microns $y] FIRM]
    open_blockage_under $pad
    unset_dont_touch [get_nets [$trunk_net getName]]
    $input disconnect
    [$pad findITerm A] connect $trunk_net
    set net [clock_net $name]
    [$pad findITerm X] connect $net
    $input connect $net
    set_dont_touch [get_nets [list [$trunk_net getName] [$net getName]]]
    return $pad
}

# Balance in two steps. The east column's taps sit further along the trunk than the west column's, so
# first every tap is padded up to the latest partition. Then the middle of the top's range is brought to
# the middle of the partitions' range, from the earliest tap through the view's shortest tree path to
# the latest tap through its longest.
set register_names [top_core_register_pins $clock_gate_pattern]
proc arrival_range {pins} {
    set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_clock_arrivals
    set tap_arrivals [lmap partition $tap_partitions { get_property [get_pins $partition/core_clk] arrival_max_rise }]
    set latest [tcl::mathfunc::max {*}$tap_arrivals]
    set padded 0
    set next_taps {}
    foreach tap $taps partition $tap_partitions arrival $tap_arrivals {
        if {$latest - $arrival > $balance_tolerance} {
            set tap [pad_tap $tap $balance_buffer clock_pad_${partition}_$round]
            set padded 1
        }
        lappend next_taps $tap
    }
    set taps $next_taps
    if {$padded} {
        puts "clock: round $round, taps padded up to [format %.3f $latest] ns"
        continue
    }
    if {[info exists partition_register_mean]} {
        set tap_mean [expr {[tcl::mathop::+ {*}$tap_arrivals] / [llength $tap_arrivals]}]
        set partition_earliest [expr {$tap_mean + $view_delay + $partition_register_mean}]
        set partition_latest $partition_earliest
    } else {
        set partition_earliest [expr {[tcl::mathfunc::min {*}$tap_arrivals] + $view_delay_min}]
        set partition_latest [expr {$latest + $view_delay}]
    }
    lassign [arrival_range $register_names] top_earliest top_latest
    set gap [expr {($partition_earliest + $partition_latest - $top_earliest - $top_latest) / 2}]
    puts [format "clock: round %d, partitions %.3f to %.3f ns, top registers %.3f to %.3f ns" \
        $round $partition_earliest $partition_latest $top_earliest $top_latest]
    if {abs($gap) <= $balance_tolerance} break
    if {$gap > 0} {
        dict for {side net} $local_nets {
            insert_buffer -net [$net getName] -buffer_cell $balance_buffer -buffer_name clock_balance_${side}_$round \
                -net_name clock_balance_${side}_${round}_net
        }
    } else {
        set taps [lmap tap $taps partition $tap_partitions { pad_tap $tap $balance_buffer clock_pad_${partition}_$round }]
    }
}

if {[file exists [flow_settings spares.tcl]]} {
    source [flow_settings spares.tcl]
    source [file join [file dirname [info script]] .. lib base_spares.tcl]
    hold_spare_flops
}

# Repair with the tree in place
# Hold into the SRAMs needs the extra margin, and the buffers land beside their pins.
read_sdc [flow_env SDC]
estimate_parasitics -placement
report_corners clock_tree
repair_timing -setup
set budget [port_hold_budget]
repair_hold $hold_margin
port_hold_release $budget
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_core_insertion clock $partition_master $clock_gate_pattern $insertion_target $skew_target
report_clock_skew > [flow_report_path clock.skew.rpt]
report_clock_latency > [flow_report_path clock.latency.rpt]
report_stage clock
report_corners clock
check_stage_constraints clock
check_macros
check_supplies
save_stage clock
