# Utilization of one level: standard cells and macros over the core area

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "utilization: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

set level [setting CHECK_LEVEL]
set layout [setting CHECK_LAYOUT]
set utilization_min [setting UTILIZATION_MIN]
set utilization_max [setting UTILIZATION_MAX]
set spare_pattern [setting SPARE_PATTERN]
set result_path [setting CHECK_RESULT]
file delete $result_path
if {![file isfile $layout] || [file size $layout] == 0} {
    puts "utilization $level: FAIL, missing or empty $layout"
    exit 1
}

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting MACRO_LEFS]] {
    read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]

# Fill and decap cells are left out, as they only take up what the rest leaves free. Spare cells take
# row space like any other cell, so the figure with them is the one held to the limits; the figure
# without them is reported beside it.
proc um {value} {
    ord::dbu_to_microns $value
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match $spare_pattern [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
}

if {$core_area <= 0 || [llength [$block getRows]] == 0} {
    set line "utilization $level: FAIL, $layout has no core rows"
} else {
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set without_spares [expr {($cell_area - $spare_area + $macro_area) / $core_area}]
    set within [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]
    set line [format "utilization %s: %s, %.1f%% (%d cells of %.0f um2 and %d macros of %.0f um2 over %.0f um2 of core), limits %.0f%% to %.0f%%, spare cells included; %.1f%% without the %d spare cells of %.0f um2" \
        $level [expr {$within ? "PASS" : "FAIL"}] [expr {100 * $utilization}] $cells $cell_area $macros $macro_area $core_area \
        [expr {100 * $utilization_min}] [expr {100 * $utilization_max}] [expr {100 * $without_spares}] $spares $spare_area]
}
set handle [open $result_path w]
puts $handle $line
close $handle
puts $line
exit [expr {[string match "*: PASS,*" $line] ? 0 : 1}]
