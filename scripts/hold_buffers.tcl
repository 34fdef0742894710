# Hold buffer area against the level's standard-cell area

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold buffers: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

set level [setting CHECK_LEVEL]
set layout [setting CHECK_LAYOUT]
set patterns [setting HOLD_BUFFER_PATTERNS]
set share_max [setting HOLD_BUFFER_SHARE_MAX]
set spare_pattern [setting SPARE_PATTERN]
set result_path [setting CHECK_RESULT]
file delete $result_path
if {![file isfile $layout] || [file size $layout] == 0} {
    puts "hold buffers $level: FAIL, missing or empty $layout"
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

# Standard cells are every core cell but fill and decap; partitions and SRAMs are blocks. Spare cells
# are left out of both areas: they are neither hold buffers nor part of the logic that was repaired.
proc area_um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [area_um2 $master]
    if {[string match $spare_pattern [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
            dict incr hold_masters [$master getName]
            break
        }
    }
}

if {$cell_area <= 0} {
    set line "hold buffers $level: FAIL, no standard cell in $layout"
} else {
    set share [expr {$hold_area / $cell_area}]
    set verdict [expr {$share < $share_max ? "PASS" : "FAIL"}]
    set line [format "hold buffers %s: %s, %d buffers of %.0f um2, %.2f%% of %.0f um2 of standard cells (under %.0f%%), spare cells counted in neither (%d of %.0f um2)" \
        $level $verdict $hold_count $hold_area [expr {100 * $share}] $cell_area [expr {100 * $share_max}] \
        $spare_count $spare_area]
}
set handle [open $result_path w]
puts $handle $line
dict for {master count} $hold_masters {
    puts $handle "hold buffers $level: $count x $master"
}
close $handle
puts $line
exit [expr {[string match "*: PASS,*" $line] ? 0 : 1}]
