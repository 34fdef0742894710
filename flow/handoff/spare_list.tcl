# Spare cells of one level's routed database, with the cluster that the spare stage recorded for each
# and the fix that has taken it

source [file join [file dirname [info script]] .. lib flow.tcl]

set level [flow_env SPARE_LEVEL]
set clock_pin [flow_env SPARE_CLOCK_PIN]
read_db [flow_env SPARE_ODB]
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]

# Stage's record
set handle [open [flow_env SPARE_RECORD] r]
set header [split [gets $handle] \t]
foreach column {instance master x_um y_um cluster} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
        error "spare_list: [flow_env SPARE_RECORD] has no column $column"
    }
}
set record [dict create]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    set row [dict create]
    foreach column {master x_um y_um cluster} {
        dict set row $column [lindex $fields $index($column)]
    }
    dict set record [lindex $fields $index(instance)] $row
}
close $handle

# Fixes' mappings
# SPARE_FIXES lists the level's fixes as FIX=MAPPING; the first column of a mapping names the spare.
set fix_of [dict create]
if {[info exists ::env(SPARE_FIXES)]} {
    foreach entry $::env(SPARE_FIXES) {
        lassign [split $entry =] fix path
        set handle [open $path r]
        if {[lindex [split [gets $handle] \t] 0] ne "spare"} {
            error "spare_list: $path does not begin with the column spare"
        }
        while {[gets $handle line] >= 0} {
            set spare [lindex [split $line \t] 0]
            if {$spare eq ""} {
                continue
            }
            if {[dict exists $fix_of $spare]} {
                error "spare_list: $spare is taken by [dict get $fix_of $spare] and by $fix"
            }
            dict set fix_of $spare $fix
        }
        close $handle
    }
}
set unlisted $fix_of

# The database's orientations, in the names that DEF gives them
set def_orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set rows {}
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set cell [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set x [format %.3f [expr {$x / $microns}]]
    set y [format %.3f [expr {$y / $microns}]]
    set orientation [dict get $def_orientations [$inst getOrient]]
    if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
    }
    if {![dict exists $record $name]} {
        lappend faults "$name is in the database but not in the stage's record"
        continue
    }
    set recorded [dict get $record $name]
    dict unset record $name
    if {[dict get $recorded master] ne $cell} {
        lappend faults "$name is $cell in the database but [dict get $recorded master] in the stage's record"
    }
    # The record may round its places, so each is compared to half its last digit.
    set moved 0
    foreach axis {x y} place [list $x $y] {
        set value [dict get $recorded ${axis}_um]
        set digits [string length [lindex [split $value .] 1]]
        if {abs($value - $place) > max(0.5 * pow(10, -$digits), 0.0005)} {
            set moved 1
        }
    }
    if {$moved} {
        lappend faults "$name is at ($x, $y) in the database but at\
            ([dict get $recorded x_um], [dict get $recorded y_um]) in the stage's record"
    }

    # A spare is in use once a pin other than the flop's clock is on a net that reaches a cell other
    # than a spare.
    set state free
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq $clock_pin} {
            continue
        }
        foreach other [$net getITerms] {
            if {![string match spare_* [[$other getInst] getName]]} {
                set state used
            }
        }
        if {![string match spare_* [$net getName]] || [llength [$net getBTerms]] > 0} {
            set state used
        }
    }
    set fix -
    if {[dict exists $fix_of $name]} {
        set fix [dict get $fix_of $name]
        dict unset unlisted $name
    }
    lappend rows [join [list $level $name $cell $x $y $orientation [dict get $recorded cluster] $state $fix] \t]
}
foreach name [dict keys $record] {
    lappend faults "$name is in the stage's record but not in the database"
}
dict for {name fix} $unlisted {
    lappend faults "$name is in the mapping of $fix but not among the database's spares"
}
if {[llength $rows] == 0} {
    lappend faults "the database holds no spare cell"
}
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "spare_list: $level: $fault"
    }
    error "spare_list: $level: [llength $faults] faults"
}

set handle [open [flow_env SPARE_OUTPUT] w]
puts $handle [join [lsort -dictionary $rows] \n]
close $handle
puts "spare_list: $level: [llength $rows] spare cells"
