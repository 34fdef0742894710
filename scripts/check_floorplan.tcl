# Holds a partition database and the flow's settings to the floorplan and scan targets

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib flow.tcl]
set settings [file join $root flow hough_quadrant settings]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    set settings $::env(FLOW_SETTINGS)
}
foreach part {design floorplan power place} {
    source [file join $settings $part.tcl]
}

set failures {}
set passes 0
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passes
    } else {
        lappend ::failures $message
    }
}

# Targets
set start_utilization 0.52
set start_tolerance 0.02
set placed_utilization_max 0.62
set column_step 1620.0
set top_border 20.0
set pin_edge_layers {Metal2 Metal4}
set clock_pin_tolerance 10.0

set stage [flow_env CHECK_STAGE]
read_physical_libraries
read_libraries slow
read_db [flow_stage_path $stage odb]
set block [ord::get_db_block]
proc um {value} {
    ord::dbu_to_microns $value
}

# Flow settings
set limits_path [file join $root signoff $design.limits.toml]
set handle [open $limits_path r]
set limits [read $handle]
close $handle
if {![regexp {(?n)^top_layer\s*=\s*"(\w+)"} $limits -> limit_top_layer]
    || ![regexp {(?n)^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer]} {
    error "check_floorplan: no routing layers in $limits_path"
}
expect {$max_signal_layer eq $limit_top_layer} \
    "signal layers end at $max_signal_layer, the limits say $limit_top_layer"
expect {$grid_top_layer eq $limit_supply_layer} \
    "grid top layer is $grid_top_layer, the limits say $limit_supply_layer"
set steps [expr {$column_step / $grid_top_pitch}]
expect {abs($steps - round($steps)) < 1e-6} \
    "TopMetal1 pitch $grid_top_pitch um does not divide the $column_step um column step"

# Routing layers in the database
set tech [ord::get_db_tech]
set highest_signal [[$tech findLayer $max_signal_layer] getRoutingLevel]
if {$stage ni {floorplan pdn}} {
    expect {[$block getMaxRoutingLayer] == $highest_signal} \
        "the database routes signals up to level [$block getMaxRoutingLayer], not $max_signal_layer"
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                expect {$layer eq $grid_top_layer} "supply pin [$term getName] on $layer"
            } else {
                expect {[lsearch $pin_edge_layers $layer] >= 0} "pin [$term getName] on $layer"
            }
        }
    }
}
# TopMetal1 straps sit at the offset and half-pitch steps that the top
# repeats from its own offset ($top_border um further east)
set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            expect {[$layer getRoutingLevel] <= [[$tech findLayer $grid_top_layer] getRoutingLevel]} \
                "[$net getName] has a wire on [$layer getName]"
            if {[$layer getName] eq $grid_top_layer && [$wire getDY] > [$wire getDX]} {
                set centre [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
                set step [expr {($centre - $grid_top_offset) / ($grid_top_pitch / 2)}]
                expect {abs($step - round($step)) < 1e-3} \
                    "[$net getName] strap at x $centre um is off the $grid_top_pitch um pitch from $grid_top_offset um"
                incr straps
            }
        }
    }
}
expect {$straps >= 2 * floor($die_width / $grid_top_pitch)} "only $straps TopMetal1 straps"


# Utilization: cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} || [$master isBlock] || [$master isCore]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$cell_area / $core_area}]
if {$stage eq "floorplan" || $stage eq "pdn"} {
    expect {abs($utilization - $start_utilization) <= $start_tolerance} \
        [format "start utilization %.3f, target %.2f within %.2f" $utilization $start_utilization $start_tolerance]
} else {
    expect {$utilization <= $placed_utilization_max} \
        [format "utilization %.3f over %.2f" $utilization $placed_utilization_max]
}

# Banks: orientation and place
set banks [macro_instances $bank_pattern]
expect {[llength $banks] == 4} "[llength $banks] banks match $bank_pattern"
set core_top [$core yMax]
set core_bottom [$core yMin]
foreach bank $banks {
    set name [$bank getName]
    set box [$bank getBBox]
    if {$name in $outer_banks} {
        expect {[$bank getOrient] eq "R0"} "$name is [$bank getOrient], not R0"
        expect {[$box yMax] == $core_top} "$name is not flush with the north edge of the core"
    } elseif {$name in $inner_banks} {
        expect {[$bank getOrient] eq "MX"} "$name is [$bank getOrient], not MX"
        expect {abs([um [$box yMin]] - [um $core_bottom] - $port_strip_height) < 0.01} \
            "$name does not leave the $port_strip_height um port strip"
    } else {
        lappend failures "$name is neither an outer nor an inner bank"
    }
    expect {[$bank getPlacementStatus] in {FIRM LOCKED}} "$name is not fixed"
}

# Keep-outs: a hard blockage over every bank's halo, and the corridor
set hard {}
set partial {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        lappend partial $blockage
    } else {
        lappend hard [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]
    }
}
foreach bank $banks {
    set box [$bank getBBox]
    set pin_side [ord::microns_to_dbu $halo_pin_side]
    set side [ord::microns_to_dbu $halo_other_sides]
    set covered 0
    foreach {x0 y0 x1 y1} $hard {
        if {$x0 <= [$box xMin] - $side && $x1 >= [$box xMax] + $side
            && $y0 <= [$box yMin] - $pin_side && $y1 >= [$box yMax] + $pin_side} {
            set covered 1
        }
    }
    expect {$covered} "[$bank getName] has no keep-out of its halo"
}
expect {[llength $partial] == 1} "[llength $partial] partial blockages, expected the corridor alone"
foreach blockage $partial {
    expect {[$blockage getMaxDensity] <= $corridor_max_density} \
        "corridor density cap [$blockage getMaxDensity]%, over $corridor_max_density%"
}
set legal [expr {$stage ni {floorplan pdn global_place}}]
foreach inst [$block getInsts] {
    if {!$legal || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set cell [$inst getBBox]
    foreach bank $banks {
        set box [$bank getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax]
            && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            lappend failures "[$inst getName] overlaps [$bank getName]"
        }
    }
}

# Pins: south edge, east of the middle in interface order, clock at the middle
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set ordered {}
set previous_rank -1
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set pins [$term getBPins]
    expect {[llength $pins] == 1} "port $name has [llength $pins] pins"
    set box [[lindex $pins 0] getBBox]
    expect {[$box yMin] == [$die yMin]} "pin $name is not on the south edge"
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$name eq "core_clk"} {
        expect {abs($x - $middle) <= [ord::microns_to_dbu $clock_pin_tolerance]} "core_clk is not at the middle of the edge"
    } else {
        expect {$x > $middle} "pin $name is west of the middle"
        regsub {\[.*} $name "" base
        lappend ordered [list $x [lsearch $pin_order $base] $name]
    }
}
foreach entry [lsort -integer -index 0 $ordered] {
    lassign $entry x rank name
    expect {$rank >= 0} "port $name is not in the interface order"
    expect {$rank >= $previous_rank} "pin $name breaks the interface order"
    set previous_rank $rank
}

# Scan chains
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        lappend scan_flops [$inst getName]
    } elseif {[regexp {^sg13g2_df} $master]} {
        lappend plain_flops [$inst getName]
    }
}
expect {[llength $plain_flops] == 0} "[llength $plain_flops] flops without scan, such as [lrange $plain_flops 0 2]"

# Loads of a net behind buffers and inverters, each with its inversion count
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current parity]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set inverted [string match *_inv_* [[$inst getMaster] getName]]
                lappend pending [repeater_output $inst] [expr {($parity + $inverted) % 2}]
            } else {
                lappend found [list $iterm $parity]
            }
        }
        foreach term [$current getBTerms] {
            lappend found [list $term $parity]
        }
    }
    return $found
}

# Chains are stitched after the first global placement
set stitched [expr {$stage ni {floorplan pdn}}]
set chained [dict create]
set lengths {}
for {set chain 0} {$stitched && $chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "${scan_in_port}\[$chain\]"]
    if {$term eq "NULL"} {
        lappend failures "no port ${scan_in_port}\[$chain\]"
        continue
    }
    set net [$term getNet]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
        set next ""
        foreach entry [net_loads $net] {
            lassign $entry load parity
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "${scan_out_port}\[$chain\]"} {
                    set ended 1
                    expect {$parity == 0} "chain $chain reaches its output inverted"
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
                expect {$parity == 0} "chain $chain reaches [$next getName] inverted"
            }
        }
        if {$ended} {
            break
        }
        if {$next eq ""} {
            lappend failures "chain $chain breaks after [expr {$last eq {} ? {its input} : $last}]"
            break
        }
        set last [$next getName]
        if {[dict exists $chained $last]} {
            lappend failures "chain $chain passes $last twice or shares it"
            break
        }
        dict set chained $last $chain
        incr length
        set net [[$next findITerm Q] getNet]
    }
    lappend lengths $length
    set plain_name [string map {\\ ""} $last]
    foreach pattern $scan_no_end_patterns {
        expect {![string match $pattern $plain_name]} "chain $chain ends on synchroniser stage $last"
    }
}
if {$stitched} {
    expect {[llength $lengths] == $scan_chains} "[llength $lengths] chains traced of $scan_chains"
    if {[llength $lengths] > 0} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        expect {$longest - $shortest <= 1} "chain lengths $lengths are not balanced"
    }
    expect {[dict size $chained] == [llength $scan_flops]} \
        "[dict size $chained] of [llength $scan_flops] scan flops are on a chain"
}

# Scan enable: every SCE on the port's tree, no net of it over the fanout limit
set enable_pins 0
set widest 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set fanout 0
    foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend pending [repeater_output $inst]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enable_pins
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
expect {$enable_pins == [llength $scan_flops] + $gates} \
    "$scan_enable_port reaches $enable_pins SCE pins of [expr {[llength $scan_flops] + $gates}]"
if {$legal} {
    expect {$widest <= 8} "$scan_enable_port tree has a net of fanout $widest"
}

# Verdict
set report [flow_report_path check_floorplan_$stage.rpt]
set handle [open $report w]
puts $handle [format "utilization %.3f" $utilization]
puts $handle "chains $lengths"
puts $handle "scan enable pins $enable_pins, widest net $widest"
puts $handle "checks passed $passes, failed [llength $failures]"
foreach failure $failures {
    puts $handle "FAIL $failure"
}
close $handle
puts [format "check_floorplan: %s utilization %.3f, chains %s" $stage $utilization $lengths]
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "check_floorplan: FAIL $failure"
    }
    error "check_floorplan: [llength $failures] of [expr {$passes + [llength $failures]}] checks failed on $stage"
}
puts "check_floorplan: PASS $stage, $passes checks"
